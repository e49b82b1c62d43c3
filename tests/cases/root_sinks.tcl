# ----------------------------------------------------------------------
# root_sinks.tcl  Bad input for the clock tree targets
# ----------------------------------------------------------------------

# Forty clk registers taken off their leaves and put on the net of the
# tree's root buffer, so that they see the edge far ahead of the others.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set root ""
foreach sink [$port_net getITerms] {
    set output [[$sink getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set root [$output getNet]
        break
    }
}
if {$root eq ""} { error "no buffer on the clk port's net" }
set moved 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]]} continue
    $clock disconnect
    $clock connect $root
    incr moved
    if {$moved == 40} break
}
puts "moved $moved registers onto [$root getName]"
write_def $::env(BAD_DEF)
