set sdc_mode mbist
source constraints/vqc_top.sdc
