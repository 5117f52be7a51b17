set sdc_mode views
source constraints/vqc_slice.sdc
