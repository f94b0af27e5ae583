# Abstract and netlists of the hand-off layout

source [file join [file dirname [info script]] settings.tcl]

set handoff [setting_from_env HANDOFF_DIR $root/build/handoff]
set abstract [setting_from_env HANDOFF_ABSTRACT $handoff/${top}_raw.lef]
file mkdir $handoff

read_db $results/9_eco.odb

# Every layer of the block is covered whole. The keep-out is cut out of
# the cover afterwards, from the DEF.
write_abstract_lef -bloat_occupied_layers $abstract

write_verilog $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_pg.v
