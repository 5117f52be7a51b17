set sdc_mode capture
source constraints/vqc_top.sdc
