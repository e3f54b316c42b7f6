# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage [setting PREVIOUS_STAGE]

set block [ord::get_db_block]
set chains [setting SCAN_CHAINS]

proc port_bit {bus bit} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\\?\\\[${bit}\\\\?\\\]\$" [$bterm getName]]} {
            return $bterm
        }
    }
    error "no port $bus\[$bit\]"
}

proc net_of {iterm_or_bterm name} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm_or_bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed: stitch after global placement"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} {
    error "$count scan flops for $chains chains"
}

# Every chain holds a band of the strip, with equal flop counts, and runs
# east along the band's upper half and back west along its lower half, so
# that it starts and ends near the scan ports on the west edge.
set flops [lsort -integer -index 1 $flops]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set upper [lsort -integer -index 0 -increasing [lrange $band $half end]]
    set lower [lsort -integer -index 0 -decreasing [lrange $band 0 [expr {$half - 1}]]]
    set order {}
    foreach flop [concat $upper $lower] {
        lappend order [lindex $flop 2]
    }

    # A chain must not end on a synchronizer's flop, whose first stage
    # would then drive the scan output: move the last other flop to the end.
    set avoid [setting SCAN_AVOID_LAST]
    if {[string match *$avoid* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *$avoid* [[lindex $order $index] getName]]} { break }
        }
        if {$index < 0} {
            error "chain $chain holds only flops named *$avoid*"
        }
        set last [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $last
    }
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Scan outputs were tied low in the netlist until now: their drivers go.
set dead {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_port [port_bit [setting SCAN_OUT] $chain]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend dead [$iterm getInst] }
        }
        $out_port disconnect
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set in_port [port_bit [setting SCAN_IN] $chain]
    set previous [net_of $in_port [$in_port getName]]
    foreach inst $order {
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            error "[$inst getName]/SI is connected already"
        }
        $scan_in connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    [port_bit [setting SCAN_OUT] $chain] connect $previous
    puts "scan chain $chain: [llength $order] flops"
}

# Ties and buffers that now drive nothing, back to the tie cell
set removed_cells [dict create]
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
    }
    return 1
}

set removed 0
while {[llength $dead] > 0} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[dict exists $removed_cells $inst]} { continue }
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] || ![drives_nothing $inst]} { continue }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {![$iterm isOutputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend dead [$driver getInst] }
            }
        }
        $iterm disconnect
        lappend nets $net
    }
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    dict set removed_cells $inst 1
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan stitch: $removed tie and buffer cells of the scan outputs removed"

save_stage [setting STAGE]
