#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# check_cell_list.tcl  Netlist cells against the approved list
# ----------------------------------------------------------------------------

package require Tcl 8.6

set usage "usage: check_cell_list.tcl --list FILE \[--top NAME\] \[--macros N\] \[--max-slvt PCT\] \[--report FILE\] \[--counts FILE\] NETLIST"

set list_file  ""
set top        ""
set macros     ""
set max_slvt   32.0
set report     ""
set counts     ""
set netlist    ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        --list     { set argv [lassign $argv list_file] }
        --top      { set argv [lassign $argv top] }
        --macros   { set argv [lassign $argv macros] }
        --max-slvt { set argv [lassign $argv max_slvt] }
        --report   { set argv [lassign $argv report] }
        --counts   { set argv [lassign $argv counts] }
        default {
            if {[string match -* $word] || $netlist ne ""} {
                puts stderr $usage
                exit 2
            }
            set netlist $word
        }
    }
}
if {$list_file eq "" || $netlist eq ""} {
    puts stderr $usage
    exit 2
}

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

# A netlist that can't be read ends the check here, as a failure
proc refuse {text} {
    say "netlist          $::netlist"
    say "error            $text"
    say "result           FAIL"
    if {$::report ne ""} {
        set channel [open $::report w]
        puts $channel [join $::lines \n]
        close $channel
    }
    exit 1
}

# ----------------------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------------------

if {[catch {open $list_file r} channel]} { refuse "approved list: $channel" }
set approved {}
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set approved $name 1 }
}
close $channel
if {![dict size $approved]} { refuse "approved list $list_file is empty" }

# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

if {[catch {open $netlist r} channel]} { refuse $channel }
if {[string match *.gz $netlist]} { zlib push gunzip $channel }
fconfigure $channel -translation auto

set identifier {(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)}
set range      {(?:\[[^\]]*\])}
set keywords   {module endmodule input output inout wire tri wand wor supply0 supply1 reg assign}

# Cell counts and a few instance names of each module
set contents {}
set examples {}
set module ""
set statement ""
set statement_line 0
set in_comment 0
set number 0
set unparsed {}

proc take_statement {text line_number} {
    global module contents examples unparsed identifier range keywords
    regsub -all {\s+} [string trim $text] " " text
    if {[regexp "^module (${identifier})\\s*(#\\s*\\(.*\\)\\s*)?(\\(.*\\))?\\s*;\$" $text -> name]} {
        if {$module ne ""} {
            lappend unparsed [list $line_number "module $name inside module $module"]
            return
        }
        set module $name
        if {[dict exists $contents $module]} { lappend unparsed [list $line_number "module $module defined twice"] }
        dict set contents $module {}
        dict set examples $module {}
        return
    }
    if {$module eq ""} {
        lappend unparsed [list $line_number $text]
        return
    }
    if {[regexp "^(input|output|inout)( (wire|reg|logic))?( signed)?\\s*(${range})?\\s*${identifier}(\\s*,\\s*${identifier})*\\s*;\$" $text]} return
    if {[regexp "^(wire|tri|wand|wor|supply0|supply1)( signed)?\\s*(${range})?\\s*${identifier}\\s*(${range})?(\\s*,\\s*${identifier}\\s*(${range})?)*\\s*;\$" $text]} return
    if {[regexp {^assign [^=;]+=[^;]+;$} $text]} return
    if {[regexp "^(${identifier})\\s*(#\\s*\\(.*\\)\\s*)?(${identifier})\\s*(${range})?\\s*\\((.*)\\)\\s*;\$" $text -> cell - instance - connections]} {
        if {$cell ni $keywords && [string length [string map {( ""} $connections]] - [string length [string map {) ""} $connections]] == 0} {
            set cell [string trimleft $cell \\]
            dict update contents $module cells { dict incr cells $cell }
            dict update examples $module names {
                if {![dict exists $names $cell] || [llength [dict get $names $cell]] < 3} {
                    dict lappend names $cell $instance
                }
            }
            return
        }
    }
    lappend unparsed [list $line_number $text]
}

while {[gets $channel line] >= 0} {
    incr number

    # Escaped names may hold comment marks, so they are set aside first
    set escaped {}
    if {[string first "\\" $line] >= 0} {
        set escaped [regexp -all -inline {\\\S+} $line]
        set index 0
        foreach name $escaped {
            set at [string first $name $line]
            set line [string replace $line $at [expr {$at + [string length $name] - 1}] "\x01$index\x01"]
            incr index
        }
    }

    if {$in_comment} {
        set end [string first "*/" $line]
        if {$end < 0} continue
        set line [string range $line $end+2 end]
        set in_comment 0
    }
    if {[string first "/" $line] >= 0 || [string first "(*" $line] >= 0} {
        regsub -all {/\*.*?\*/} $line " " line
        set start [string first "/*" $line]
        if {$start >= 0} {
            set line [string range $line 0 $start-1]
            set in_comment 1
        }
        regsub {//.*$} $line "" line
        regsub -all {\(\*.*?\*\)} $line " " line
    }
    set index 0
    foreach name $escaped {
        set line [string map [list "\x01$index\x01" "$name "] $line]
        incr index
    }
    set line [string trim $line]
    if {$line eq ""} continue

    if {[string index $line 0] eq "`"} {
        if {$statement ne "" || ![regexp {^`(timescale|default_nettype|celldefine|endcelldefine|resetall)\M} $line]} {
            lappend unparsed [list $number $line]
        }
        continue
    }

    if {$statement eq ""} { set statement_line $number }
    append statement " " $line
    while 1 {
        set trimmed [string trimleft $statement]
        if {[regexp {^endmodule\M(.*)$} $trimmed -> rest]} {
            if {$module eq ""} { lappend unparsed [list $number endmodule] }
            set module ""
            set statement $rest
            set statement_line $number
            continue
        }
        set end [string first ";" $statement]
        if {$end < 0} break
        take_statement [string range $statement 0 $end] $statement_line
        set statement [string range $statement $end+1 end]
        set statement_line $number
    }
}
close $channel

if {$in_comment} { lappend unparsed [list $number "comment not closed"] }
if {[string trim $statement] ne ""} { lappend unparsed [list $statement_line [string trim $statement]] }
if {$module ne ""} { lappend unparsed [list $number "module $module has no endmodule"] }
if {[llength $unparsed]} {
    foreach item [lrange $unparsed 0 9] {
        lassign $item where text
        say [format "unparsed         line %d: %s" $where [string range $text 0 119]]
    }
    refuse "[llength $unparsed] unparsed statements"
}
if {![dict size $contents]} { refuse "no module" }

# ----------------------------------------------------------------------------
# Leaf cells from the top down
# ----------------------------------------------------------------------------

set instantiated {}
dict for {name cells} $contents {
    foreach cell [dict keys $cells] {
        if {[dict exists $contents $cell]} { dict set instantiated $cell 1 }
    }
}
if {$top eq ""} {
    set tops [lmap name [dict keys $contents] { if {[dict exists $instantiated $name]} continue; set name }]
    if {[llength $tops] != 1} { refuse "top is not clear among [join $tops {, }]: give --top" }
    set top [lindex $tops 0]
}
if {![dict exists $contents $top]} { refuse "no module $top" }

# Leaf cell counts below one instance of a module
proc leaf_counts {name {depth 0}} {
    global contents
    if {$depth > 64} { refuse "module hierarchy deeper than 64 levels at $name" }
    set leaves {}
    dict for {cell count} [dict get $contents $name] {
        if {[dict exists $contents $cell]} {
            dict for {leaf number} [leaf_counts $cell [expr {$depth + 1}]] {
                dict incr leaves $leaf [expr {$count * $number}]
            }
        } else {
            dict incr leaves $cell $count
        }
    }
    return $leaves
}
set leaves [leaf_counts $top]

# ----------------------------------------------------------------------------
# Classify
# ----------------------------------------------------------------------------

set total 0
set macro_count 0
set macro_kinds {}
set standard 0
set outside {}
set flavour_counts {R 0 L 0 SL 0}
set kind_counts {flops 0 latches 0 "clock gates" 0 "taps and fill" 0 logic 0}
dict for {cell count} $leaves {
    incr total $count
    if {[string match fakeram* $cell]} {
        incr macro_count $count
        dict incr macro_kinds $cell $count
        continue
    }
    incr standard $count
    if {![dict exists $approved $cell]} {
        dict set outside $cell $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} { dict incr flavour_counts $flavour $count }
    switch -regexp -- $cell {
        {^(DFF|SDF)}              { dict incr kind_counts flops $count }
        {^(DHL|DLL)}              { dict incr kind_counts latches $count }
        {^ICG}                    { dict incr kind_counts "clock gates" $count }
        {^(TAPCELL|FILLER|DECAP)} { dict incr kind_counts "taps and fill" $count }
        default                   { dict incr kind_counts logic $count }
    }
}
set outside_count [tcl::mathop::+ 0 {*}[dict values $outside]]
set slvt_share [expr {$standard ? 100.0 * [dict get $flavour_counts SL] / $standard : 0.0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures {}
say "netlist          $netlist"
say "top              $top"
say "instances        $total"
say "macros           $macro_count"
dict for {cell count} $macro_kinds { say [format "  %-30s %d" $cell $count] }
say "standard cells   $standard"
dict for {kind count} $kind_counts { say [format "  %-30s %d" $kind $count] }
dict for {flavour count} $flavour_counts { say [format "  %-30s %d" "flavour $flavour" $count] }
say [format "SLVT share       %.2f %% (limit %s %%)" $slvt_share $max_slvt]
say "outside list     $outside_count"
foreach cell [lsort [dict keys $outside]] {
    set names [dict create]
    dict for {name found} $examples {
        if {[dict exists $found $cell]} { set names [concat $names [dict get $found $cell]] }
    }
    say [format "  %-30s %6d  %s" $cell [dict get $outside $cell] [join [lrange $names 0 2] " "]]
}

if {$outside_count} { lappend failures "$outside_count instances outside the approved list" }
if {$slvt_share > $max_slvt} { lappend failures [format "SLVT share %.2f %% over %s %%" $slvt_share $max_slvt] }
if {$macros ne "" && $macro_count != $macros} { lappend failures "$macro_count macros, expected $macros" }
if {$standard == 0} { lappend failures "no standard cells" }
foreach failure $failures { say "failure          $failure" }
say "result           [expr {[llength $failures] ? "FAIL" : "PASS"}]"

if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
if {$counts ne ""} {
    set channel [open $counts w]
    puts $channel [format "%-32s %8s" cell count]
    foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {cell count} $leaves { list $cell $count }]]] {
        puts $channel [format "%-32s %8d" {*}$item]
    }
    close $channel
}
exit [expr {[llength $failures] ? 1 : 0}]
