# ENVIRONMENT

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc run_hook {name} {
  if {$::hook_dir eq ""} {
    return
  }
  set path [file join $::hook_dir $name.tcl]
  if {[file exists $path]} {
    puts "hook: $path"
    uplevel #0 [list source $path]
  }
}

# LIBRARIES

# Cell flavours are taken from the netlist, so that placement and repair
# use only the threshold voltages that synthesis chose.
proc netlist_flavours {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set flavours {}
  foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
    if {[lsearch $flavours $tag] < 0} {
      lappend flavours $tag
    }
  }
  return [lsort $flavours]
}

proc liberty_files {corner flavours} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach tag $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files [lindex [glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files $dir/$macro.lib
  }
  return $files
}

proc read_libraries {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner tag} $::corners {
    foreach file [liberty_files $tag $::flavours] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $::flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_dont_use $::dont_use
}

# Port budgets count from the mean clock arrival at the registers, which
# moves with the parasitics, so the constraints are read again after each
# new estimate or extraction once the tree exists.
proc read_budgets {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  read_budgets
}

# STAGES

proc stage_dir {stage} {
  return [file join $::layout_dir $stage]
}

proc load_stage {stage} {
  read_libraries
  read_db [file join [stage_dir $stage] $::design.odb]
  read_constraints
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  global_connect
  write_db [file join $dir $::design.odb]
  write_def [file join $dir $::design.def]
  write_verilog [file join $dir $::design.v]
}

# QUERIES

proc snap_down {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc insts_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc bank_instance {bank} {
  foreach inst [insts_of $::bank_master] {
    if {[regexp {u_bank_([0-9]+)([^0-9]|$)} [$inst getName] -> index] && $index == $bank} {
      return $inst
    }
  }
  error "no $::bank_master instance for bank $bank"
}
