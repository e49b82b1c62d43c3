# ----------------------------------------------------------------------
# reset_detour.tcl  Bad input for the reset delay of clk alone
# ----------------------------------------------------------------------

# Thirty delay cells put in series between the acknowledge register and
# the hclk synchronizer, so that the fall of the acknowledge after a cut
# arrives far later than the specification allows.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set capture ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_ahb.u_sync.first_stage\[0\]*} $name] && [$inst findITerm D] ne "NULL"} {
        set capture $inst
    }
}
if {$capture eq ""} { error "no first stage of the acknowledge synchronizer" }
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
if {$master eq "NULL"} { error "no delay cell in the library" }

set input [$capture findITerm D]
set net [$input getNet]
$input disconnect
lassign [$capture getLocation] x y
for {set index 0} {$index < 30} {incr index} {
    set cell [odb::dbInst_create $block $master reset_detour_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block reset_detour_net_$index]
    [$cell findITerm X] connect $net
}
$input connect $net
puts "put 30 delay cells in front of [$capture getName]"
write_def $::env(BAD_DEF)
