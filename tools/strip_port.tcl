#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# strip_port.tcl  Netlist copy without one output port
# ----------------------------------------------------------------------------

if {[llength $argv] != 4} {
    puts stderr "usage: strip_port.tcl TOP PORT NETLIST COPY"
    exit 2
}
lassign $argv top port source target

set channel [open $source r]
set text [read $channel]
close $channel

# Header of the top module, up to its first semicolon
set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "strip_port.tcl: no module $top in $source"
    exit 1
}
set end [string first ";" $text $start]
set header [string range $text $start $end]
if {![regexp "^module $top\\s*\\((.*)\\)\\s*;\$" $header -> ports]} {
    puts stderr "strip_port.tcl: header of $top not read"
    exit 1
}
set kept [lmap name [split $ports ,] {
    set name [string trim $name]
    if {$name eq $port} continue
    set name
}]
if {[llength $kept] == [llength [split $ports ,]]} {
    puts stderr "strip_port.tcl: $top has no port $port"
    exit 1
}
set text [string replace $text $start $end "module ${top}([join $kept {, }]);"]

# The port's declaration becomes a wire, so its drivers stay connected
set count [regsub "\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]
if {$count != 1} {
    puts stderr "strip_port.tcl: declaration of $port not found"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
