set sdc_mode flow
source constraints/vqc_top.sdc
