#!/usr/bin/env tclsh
# Copy of a netlist with outputs of the top taken off, for eqcheck: tclsh drop_ports.tcl TOP IN OUT PORT..
#
# The port leaves the module's port list and its declaration becomes a wire, so whatever drove it stays
# in the netlist and drives nothing outside.

lassign $argv top source target
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\)\\s*;" $text header]} {
    error "no module $top in $source"
}
lassign $header first last
set head [string range $text $first $last]
regexp -indices {\(} $head open
set names [split [string range $head [expr {[lindex $open 0] + 1}] [string last ) $head]-1] ,]
set kept {}
set dropped {}
foreach name $names {
    set name [string trim $name]
    if {$name in $ports} { lappend dropped $name } else { lappend kept $name }
}
if {[llength $dropped] != [llength $ports]} {
    error "ports not in the header of $top: [lmap port $ports { expr {$port in $dropped ? [continue] : $port} }]"
}
set head "module ${top}([join $kept {, }]);"

set body [string range $text [expr {$last + 1}] end]
set end [string first endmodule $body]
set module [string range $body 0 $end-1]
foreach port $ports {
    set pattern "(^|\\n)(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*)$port\\s*;"
    if {[regsub $pattern $module "\\1\\2wire\\3$port;" module] != 1} {
        error "no single output declaration of $port in $top"
    }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 $first-1]$head$module[string range $body $end end]"
close $channel
