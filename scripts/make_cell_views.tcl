#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# make_cell_views.tcl  Approved-list Liberty and LEF views from the kit
# ----------------------------------------------------------------------------

package require Tcl 8.6

if {[llength $argv] != 2} {
    puts stderr "usage: make_cell_views.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out_dir

set flavours {R RVT L LVT SL SLVT}
set corners  {SS TT FF}
set groups   {AO OA SIMPLE INVBUF SEQ}
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]
set tech_lef asap7_tech_1x_201209.lef

proc fail {text} {
    puts stderr "make_cell_views: $text"
    exit 1
}

proc open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation lf
    return $channel
}

# Release dates as the platform names them
set releases {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}

proc kit_liberty {dir group vt corner} {
    set release [dict get $::releases $group]
    set found [glob -nocomplain -directory $dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt $corner Liberty file in $dir, found [llength $found]" }
    return [lindex $found 0]
}

# Braces outside strings and comments, counted line by line
proc brace_change {line in_comment_var} {
    upvar 1 $in_comment_var in_comment
    if {!$in_comment && [string first "/*" $line] < 0
        && [string first "\{" $line] < 0 && [string first "\}" $line] < 0} {
        return 0
    }
    if {$in_comment} {
        set end [string first "*/" $line]
        if {$end < 0} { return 0 }
        set line [string range $line $end+2 end]
        set in_comment 0
    }
    regsub -all {"[^"]*"} $line {} line
    regsub -all {/\*.*?\*/} $line {} line
    set start [string first "/*" $line]
    if {$start >= 0} {
        set line [string range $line 0 $start-1]
        set in_comment 1
    }
    expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# ----------------------------------------------------------------------------
# Cell facts from the slow-corner Liberty
# ----------------------------------------------------------------------------

# Flavour, pins, pin functions and sequential kind of each cell
proc read_cell_facts {path vt} {
    set facts {}
    set channel [open_text $path]
    set depth 0
    set in_comment 0
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {$depth > 3 || [string index [string trimleft $line] 0] eq "\""} {
            incr depth [brace_change $line in_comment]
            continue
        }
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set facts $cell [dict create vt $vt inputs {} outputs {} functions {} sequential {}]
        } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*(ff|latch|statetable)\s*\(} $line -> kind]} {
            if {[dict get $facts $cell sequential] eq ""} { dict set facts $cell sequential $kind }
        } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set facts $cell sequential clock_gate
        } elseif {$pin ne "" && $depth == 3 && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction]} {
            dict with facts $cell { lappend ${direction}s $pin }
        } elseif {$pin ne "" && $depth == 3 && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            dict with facts $cell { dict set functions $pin $function }
        }
        incr depth [brace_change $line in_comment]
        if {$depth <= 2} { set pin "" }
        if {$depth <= 1} { set cell "" }
    }
    close $channel
    if {$depth != 0} { fail "$path: unbalanced braces" }
    return $facts
}

# ----------------------------------------------------------------------------
# Approval rules
# ----------------------------------------------------------------------------

# Drive strength from the name (x1p5 is 1.5, xp33 is 0.33), empty for taps and fillers
proc drive_strength {cell} {
    if {![regexp {^[A-Za-z0-9]*?x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $cell -> drive]} {
        return ""
    }
    if {[string index $drive 0] eq "p"} { set drive 0$drive }
    return [string map {p .} $drive]
}

# Liberty function as a Tcl expression over the array bit()
proc function_expr {function} {
    set text [string map {* " && " + " || " ^ " ^ "} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$bit(\1)} text
    return $text
}

# Group sizes of an AOI or OAI cell, read from its input pins (A1 A2 A3 B -> 3 1)
# and proved against its Liberty function over every input combination.
proc inverting_groups {cell facts} {
    set inputs [dict get $facts inputs]
    set outputs [dict get $facts outputs]
    if {[llength $outputs] != 1} { fail "$cell: expected one output, found $outputs" }
    set function [dict get $facts functions [lindex $outputs 0]]
    set members {}
    foreach pin $inputs {
        if {![regexp {^([A-Z]+)[0-9]*$} $pin -> letter]} { fail "$cell: input $pin names no group" }
        dict lappend members $letter $pin
    }
    set sizes [lmap letter [lsort [dict keys $members]] { llength [dict get $members $letter] }]

    set kind [string range $cell 0 2]
    set written [function_expr $function]
    set count [llength $inputs]
    for {set value 0} {$value < (1 << $count)} {incr value} {
        for {set index 0} {$index < $count} {incr index} {
            set bit([lindex $inputs $index]) [expr {($value >> $index) & 1}]
        }
        set terms {}
        dict for {letter pins} $members {
            set values [lmap pin $pins { set bit($pin) }]
            if {$kind eq "AOI"} {
                lappend terms [expr {[llength [lsearch -all $values 0]] == 0}]
            } else {
                lappend terms [expr {[lsearch $values 1] >= 0}]
            }
        }
        if {$kind eq "AOI"} {
            set expected [expr {[lsearch $terms 1] < 0}]
        } else {
            set expected [expr {[lsearch $terms 0] >= 0}]
        }
        if {[expr $written] != $expected} {
            fail "$cell: function \"$function\" is not the $kind of groups $sizes"
        }
    }

    regexp {^(AOI|OAI)([0-9]+)x} $cell -> - digits
    if {[join $sizes ""] ne $digits} { fail "$cell: pins give groups $sizes, name gives $digits" }
    return $sizes
}

# Reasons for leaving a cell off the list, empty if it is approved
proc exclusion {cell facts} {
    set reasons {}
    set drive [drive_strength $cell]
    if {$drive ne "" && $drive < 1.0 && ![string match FILLERxp5_* $cell]} {
        lappend reasons "fractional drive x$drive"
    }
    if {[regexp {^(AOI|OAI)[0-9]} $cell]} {
        set sizes [inverting_groups $cell $facts]
        if {[tcl::mathfunc::max {*}$sizes] >= 3} {
            lappend reasons "three-input group ([join $sizes -])"
        }
    }
    set sequential [dict get $facts sequential]
    set named_sequential [regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]
    if {($sequential ne "") != $named_sequential} {
        fail "$cell: name and Liberty disagree on whether it is sequential"
    }
    if {[dict get $facts vt] eq "SL" && $sequential ne ""} {
        lappend reasons "SLVT sequential ($sequential)"
    }
    return [join $reasons "; "]
}

# ----------------------------------------------------------------------------
# Classify
# ----------------------------------------------------------------------------

set approved {}
set excluded {}
foreach {vt vt_name} $flavours {
    set facts {}
    foreach group $groups {
        set facts [dict merge $facts [read_cell_facts [kit_liberty $lib_dir $group $vt_name SS] $vt]]
    }

    set lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    set channel [open_text $lef]
    set macros [lmap line [split [read $channel] \n] {
        if {![regexp {^MACRO\s+(\S+)} $line -> name]} continue
        set name
    }]
    close $channel
    foreach name $macros {
        if {![dict exists $facts $name]} {
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { fail "$name is in the LEF but has no Liberty" }
            dict set facts $name [dict create vt $vt inputs {} outputs {} functions {} sequential {}]
        }
    }
    foreach name [dict keys $facts] {
        if {$name ni $macros} { fail "$name has Liberty but no LEF macro" }
    }

    dict for {name cell_facts} $facts {
        set reason [exclusion $name $cell_facts]
        if {$reason eq ""} {
            dict set approved $name $vt
        } else {
            dict set excluded $name $reason
        }
    }
}

# ----------------------------------------------------------------------------
# Restricted Liberty
# ----------------------------------------------------------------------------

file mkdir [file join $out_dir lib] [file join $out_dir lef]

# Copy of a Liberty file without the excluded cells, returning those kept
proc write_liberty {source target excluded} {
    set input [open_text $source]
    set output [open $target.tmp w]
    fconfigure $output -translation lf
    if {[string match *.gz $target]} { zlib push gzip $output -level 6 }
    set depth 0
    set in_comment 0
    set skipping 0
    set kept {}
    while {[gets $input line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            if {[dict exists $excluded $name]} {
                set skipping 1
            } else {
                lappend kept $name
            }
        }
        incr depth [brace_change $line in_comment]
        if {!$skipping} { puts $output $line }
        if {$depth <= 1} { set skipping 0 }
    }
    close $input
    close $output
    if {$depth != 0} { fail "$source: unbalanced braces" }

    # A library left without cells is not written, as some readers refuse one
    if {[llength $kept]} {
        file rename -force $target.tmp $target
    } else {
        file delete -force $target.tmp $target
    }
    return $kept
}

foreach {vt vt_name} $flavours {
    foreach corner $corners {
        set cells {}
        foreach group $groups {
            set source [kit_liberty $lib_dir $group $vt_name $corner]
            lappend cells {*}[write_liberty $source [file join $out_dir lib [file tail $source]] $excluded]
        }
        set expected [lsort [lmap {name flavour} $approved {
            if {$flavour ne $vt || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
            set name
        }]]
        if {[lsort $cells] ne $expected} {
            fail "$vt_name $corner Liberty holds another set of approved cells than SS"
        }
    }
}

# ----------------------------------------------------------------------------
# Restricted LEF
# ----------------------------------------------------------------------------

file copy -force [file join $lef_dir $tech_lef] [file join $out_dir lef $tech_lef]

foreach {vt vt_name} $flavours {
    set name asap7sc7p5t_28_${vt}_1x_220121a.lef
    set input [open_text [file join $lef_dir $name]]
    set output [open [file join $out_dir lef $name.tmp] w]
    fconfigure $output -translation lf
    set skipping ""
    while {[gets $input line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro] && [dict exists $excluded $macro]} {
            set skipping $macro
        }
        if {$skipping eq ""} { puts $output $line }
        if {$skipping ne "" && [regexp {^END\s+(\S+)} $line -> macro] && $macro eq $skipping} {
            set skipping ""
        }
    }
    close $input
    close $output
    if {$skipping ne ""} { fail "$name: MACRO $skipping has no END" }
    file rename -force [file join $out_dir lef $name.tmp] [file join $out_dir lef $name]
}

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

set channel [open [file join $out_dir approved_cells.txt] w]
puts $channel [join [lsort [dict keys $approved]] \n]
close $channel

set channel [open [file join $out_dir excluded_cells.rpt] w]
puts $channel [format "%-32s %s" cell reason]
foreach name [lsort [dict keys $excluded]] {
    puts $channel [format "%-32s %s" $name [dict get $excluded $name]]
}
close $channel

puts "approved [dict size $approved] cells, excluded [dict size $excluded]"
