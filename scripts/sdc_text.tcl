# The constraints of one mode as OpenSTA reads them, written back as text
# (write_sdc), so that two sets of files can be compared by what they state
# rather than by how they are written. Ports only need the netlist's top.

# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set netlist_file $::env(NETLIST)
set top $::env(DESIGN_TOP)
set sdc_file $::env(SDC_FILE)
set out_file $::env(SDC_TEXT)

# LIBRARIES
# The slow corner's LVT and SLVT cells and the macros, as the netlist needs,
# and their abstracts, which the database wants before the netlist.
foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $netlist_file
link_design $top
read_sdc $sdc_file
write_sdc -no_timestamp -digits 4 $out_file
