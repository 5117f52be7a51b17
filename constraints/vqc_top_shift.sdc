set sdc_mode shift
source constraints/vqc_top.sdc
