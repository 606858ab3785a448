# ASAP7 kit

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Corner names of the kit
set corner_names(slow) SS
set corner_names(typical) TT
set corner_names(fast) FF

# Cell flavors (L, R, SL) and their library names
set flavor_names(L) LVT
set flavor_names(R) RVT
set flavor_names(SL) SLVT

proc cell_libs {flavor corner} {
  global lib_dir flavor_names corner_names
  set vt $flavor_names($flavor)
  set kit_corner $corner_names($corner)
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
}

proc cell_lef {flavor} {
  global lef_dir
  return $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Macro views
# A kit macro has one typical view, used at every corner. A hardened block named in block_lef
# and block_lib brings its own views, one for each corner.
proc macro_lib {master {corner slow}} {
  global lib_dir block_lib
  if {[info exists block_lib($master,$corner)]} {
    return $block_lib($master,$corner)
  }
  return $lib_dir/$master.lib
}

proc macro_lef {master} {
  global lef_dir block_lef
  if {[info exists block_lef($master)]} {
    return $block_lef($master)
  }
  return $lef_dir/$master.lef
}

# Read the kit into OpenROAD for one corner, or for several as named STA corners
proc read_kit {flavors corners macros} {
  global tech_lef
  read_lef $tech_lef
  foreach flavor $flavors {
    read_lef [cell_lef $flavor]
  }
  foreach master $macros {
    read_lef [macro_lef $master]
  }
  set corner_args {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach flavor $flavors {
      foreach lib [cell_libs $flavor $corner] {
        read_liberty {*}$corner_args $lib
      }
    }
    foreach master $macros {
      read_liberty {*}$corner_args [macro_lib $master $corner]
    }
  }
}

# Read the kit's wire parasitics
# Clock nets take M5, on which the tree is routed, in place of the platform's blended 51 ohm/um.
proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
