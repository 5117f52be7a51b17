set sdc_mode capture
source constraints/vqc_slice.sdc
