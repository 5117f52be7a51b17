set sdc_mode func
source constraints/vqc_slice.sdc
