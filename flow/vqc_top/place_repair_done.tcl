# RECORD BUFFER TIES
# The repair gives each of the record buffers' 64 write mask pins a tie cell of its own, 128 tie
# cells and 5.6 um2 of the north arm's rows. One tie cell drives eight neighbouring mask pins,
# 1.2 um of the pin column. A single tie a buffer took one wire along all 64 pins, and the
# router left 14 shorts beside the return buffer's pins there.
set group_size 8
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend buffers $inst
    }
}

set merges {}
foreach buffer $buffers {
    array unset kept
    foreach iterm [$buffer getITerms] {
        if {![regexp {^wmask_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set group [expr {$bit / $group_size}]
        set net [$iterm getNet]
        set tie "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match "TIEHI*" [[[$pin getInst] getMaster] getName]]} {
                set tie [$pin getInst]
            }
        }
        if {$tie eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        if {![info exists kept($group)]} {
            set kept($group) $net
        } else {
            lappend merges [list $iterm $kept($group) $tie $net]
        }
    }
}

foreach merge $merges {
    lassign $merge iterm kept_net tie net
    $iterm disconnect
    $iterm connect $kept_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "record buffer ties: [llength $merges] merged, one tie cell for $group_size mask pins"
