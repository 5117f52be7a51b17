set sdc_mode flow
source constraints/vqc_top.sdc

# UPDATE PORT HOLD
# Flat timing takes the port budgets from the mean clock arrival of every register, the slices'
# included, and at the slow corner that mean comes about 80 ps before the top's own registers,
# which the slice views do not show. The update ports' data go straight into the ingress port
# registers, whose hold then had the least room in flat timing, so the layout pads them as for
# an input 30 ps earlier than the budget's, once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}$core_outside -min -30 [get_ports {enq_valid enq_data* crd_valid crd_data*}]
}
