#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# drop_port.tcl  Removes an output port from a flat netlist's top
# ----------------------------------------------------------------------
# tclsh drop_port.tcl PORT IN.v OUT.v; the port's net stays as a wire.

lassign $argv port in_file out_file
set input [open $in_file]
set text [read $input]
close $input

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

set header [regsub -all "\[ \t\n\]*,\[ \t\n\]*\\\\?$port\\M(\[ \t\n\]*)(?=\[,)\])" $header {\1}]
set header [regsub "\\(\[ \t\n\]*\\\\?$port\[ \t\n\]*,\[ \t\n\]*" $header "("]
set body [regsub -line "^(\[ \t\]*)output(\[^;\]*\[ \t\]\\\\?$port\[ \t\]*;)" $body {\1wire\2}]
if {![regexp "\[ \t\]wire\[^;\]*\[ \t\]\\\\?$port\[ \t\]*;" $body] || [regexp "\\m$port\\M" $header]} {
    puts stderr "drop_port: $port not found as an output of the top in $in_file"
    exit 1
}

set output [open $out_file w]
puts -nonewline $output $header$body
close $output
