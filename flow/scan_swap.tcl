# ----------------------------------------------------------------------------
# scan_swap.tcl  Every flop to its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage [setting PREVIOUS_STAGE]

set block [ord::get_db_block]
set db [ord::get_db]

# The kit's scan flops have only QN, so a chain inverts at every stage, and
# none has an asynchronous set or reset.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        return SDFHx${drive}_$flavour
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm [setting SCAN_ENABLE]]
if {$enable_port eq "NULL"} {
    error "no port [setting SCAN_ENABLE]"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block [setting SCAN_ENABLE]]
    $enable_port connect $enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set scan 0
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
        continue
    }
    if {![string match DFF* $master]} { continue }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        lappend faults "[$inst getName] ($master) has no scan twin"
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        lappend faults "[$inst getName]: $twin is not in the views"
        continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] { puts "scan swap: $fault" }
    error "[llength $faults] flops cannot be swapped"
}
puts "scan swap: $swapped flops swapped, $scan were scan flops already"

connect_supplies
check_supply_pins
save_stage [setting STAGE]
