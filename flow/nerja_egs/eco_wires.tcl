source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# ECO round, new wires: the touched nets are routed in the held copy of the
# edited layout. Clock nets are never released.
set stage [stage_dir eco_wires]
file mkdir $stage
set touched [read_names [file join [stage_dir eco] touched_nets.txt]]
write_names [file join $stage touched_nets.txt] $touched
held_copy [file join [stage_dir eco] $design.def] [file join $stage touched_nets.txt] [held_scratch_def $stage]

set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set kept [$net getName] 1
  }
}
route_held $stage $kept

write_names [file join $stage released_nets.txt] $released
write_names [file join $stage rerouted_nets.txt] [concat $touched $released]
puts "eco: [llength $touched] touched nets and [llength $released] released nets routed"
if {$violations != 0} {
  error "eco: $violations router violations left"
}
write_def [file join $stage $design.def]
write_db [file join $stage $design.odb]
