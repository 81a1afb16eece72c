# Usage: openroad -exit scripts/write_views.tcl, with VIEWS, FINAL (folder of 6_final.odb and 6_final.gds)
# and STEP in the environment: STEP=layout or model with CORNER (slow, typ or fast), STEP=constraints
# with MODE (func or shift).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(FINAL)
set views $::env(VIEWS)
set step $::env(STEP)
set cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macros {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc libraries {corner} {
  global platform sram cells macros
  return [list $platform/lib/sg13g2_stdcell_[dict get $cells $corner].lib \
    $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $macros $corner].lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $macros $corner].lib]
}

set ::clock_tree_built 1

# PARASITICS, NETLISTS, ABSTRACT AND GDS
if {$step eq "layout"} {
  set corner $::env(CORNER)
  foreach file [libraries $corner] {
    read_liberty $file
  }
  read_db $results/6_final.odb

  # The kit's rules hold one nominal corner. The slow and fast views scale the extracted capacitance
  # by the spread that sign-off's extraction uses for this kit, and leave the resistance nominal.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $views/fbc_$corner.spef

  # An ideal edge at clk left a top on the model up to 68 ps optimistic at the slow corner. The slew
  # of the board driver at each input is kept here, and the model session sets it as the input
  # transition.
  read_spef $views/fbc_$corner.spef
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set slews [open $views/logs/input_slew_$corner.tcl w]
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        puts $slews "set_input_transition -$edge [format %.5f $slew] \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $slews

  if {$corner eq "slow"} {
    write_verilog $views/fbc.v

    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/fbc_without_fill.v

    write_abstract_lef -bloat_occupied_layers $views/fbc.lef

    # SPARE CELLS
    set spares [open $views/fbc_spares.txt w]
    puts $spares "# instance master x_um y_um orientation"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
      if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $spares [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
      }
    }
    close $spares
    file copy -force $results/6_final.gds $views/fbc.gds
  }
  exit
}

# CONSTRAINTS OF A MODE
# The three corners are loaded together, so that at_mean_arrival picks the register nearest the mean
# clock arrival at every corner. write_sdc then names that pin, and the file needs neither the
# procedures of the sign-off install nor MODE to be read.
if {$step eq "constraints"} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach file [libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $results/6_final.odb
  foreach corner {slow typ fast} {
    read_spef -corner $corner $views/fbc_$corner.spef
  }
  read_sdc constraints/fbc.sdc
  write_sdc -no_timestamp $views/fbc_$::env(MODE).sdc
  exit
}

# TIMING MODEL
# The model is made without board drivers, because write_timing_model would count the clock port's
# driving cell into every arc. Each budgeted input gets an input delay of 0 at the clock's source.
set corner $::env(CORNER)
foreach file [libraries $corner] {
  read_liberty $file
}
read_db $results/6_final.odb
read_spef $views/fbc_$corner.spef

set constraints [open $views/fbc_func.sdc]
set text [read $constraints]
close $constraints
set budgeted {}
foreach {line port} [regexp -all -inline -line {^set_input_delay .*\[get_ports \{([^\}]*)\}\]$} $text] {
  lappend budgeted $port
}
set budgeted [lsort -unique $budgeted]
set model_constraints $views/logs/model_$corner.sdc
set filtered [open $model_constraints w]
puts $filtered [regsub -all -line {^set_(driving_cell|input_delay|output_delay) .*$} $text {}]
close $filtered
read_sdc $model_constraints
source $views/logs/input_slew_$corner.tcl
set_input_delay 0.0 -clock clk [get_ports $budgeted]

write_timing_model -library_name fbc_$corner $views/fbc_$corner.lib

# BLOCK DERATES ON THE INPUT CHECKS
# write_timing_model sets the derates aside, so its setup and hold values lack the block's 5% on data
# and clock paths. Each budgeted input is timed again with the derates on and no uncertainty, and its
# values in the model are replaced by these.
set_clock_uncertainty -setup 0.0 [get_clocks clk]
set_clock_uncertainty -hold 0.0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set margins {}
foreach port $budgeted {
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        set margin [expr {$side eq "max" ? $period - $worst : -$worst}]
        dict set margins $port [dict get {max setup min hold} $side] $edge [format %.5f $margin]
      }
    }
  }
}

set model [open $views/fbc_$corner.lib]
set lines [split [read $model] \n]
close $model
set pin ""
set check ""
set edge ""
set patched {}
set replaced {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type : } $line]} {
    set check ""
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent] && $check ne "" && $pin in $budgeted} {
    if {![dict exists $margins $pin $check $edge]} {
      error "write_views: the model has a $check check on $pin for a $edge edge, the timer has none"
    }
    set line "${indent}values(\"[dict get $margins $pin $check $edge]\");"
    dict lappend replaced $pin $check$edge
  }
  lappend patched $line
}
dict for {port values} $margins {
  if {![dict exists $replaced $port] || [llength [lsort -unique [dict get $replaced $port]]] != 4} {
    error "write_views: the timer has checks on $port that the model lacks"
  }
}
set model [open $views/fbc_$corner.lib w]
puts -nonewline $model [join $patched \n]
close $model
