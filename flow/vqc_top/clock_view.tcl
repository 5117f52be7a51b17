# Value of a one-dimensional Liberty table at x, held at its ends.
proc table_at {index values x} {
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set k 1} {$k < [llength $index]} {incr k} {
        set x1 [lindex $index $k]
        if {$x <= $x1} {
            set x0 [lindex $index [expr {$k - 1}]]
            set y0 [lindex $values [expr {$k - 1}]]
            set y1 [lindex $values $k]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Rising clock tree path of a view's clock pin (min_clock_tree_path or max_clock_tree_path) at an
# input slew.
proc view_tree_path {file pin kind slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set at [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $at < 0} {
        error "top clock balance: no $kind on $pin in $file"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set template_at [string first "lu_table_template($template)" $text]
    regexp -start $template_at {index_1\("([^"]*)"\)} $text -> index
    return [table_at [split [string map {" " ""} $index] ,] $values $slew]
}
