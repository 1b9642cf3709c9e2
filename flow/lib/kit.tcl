# ============================================================================
# kit.tcl : ASAP7 views, corners and stage databases
# ============================================================================

set ::platform $::env(FLOW_HOME)/platforms/asap7
set ::cell_families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                     SIMPLE_%s_%s_nldm_211120.lib.gz}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_kit_lefs {macros blocks} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef build/$block/$block.lef
  }
}

# The slow corner (SS, 0.63 V, 100 C) drives every repair. The fast corner is
# loaded from the clock tree on, for hold, and the typical one only for views.
proc read_kit_libs {macros blocks corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach family $::cell_families {
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }

  # The small xp and x1p cells are barred as in the kit's own flow. Scan
  # flops and clock gates keep the size that the floorplan gave them.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ* */DHL* */DLL*}]
}

proc set_kit_parasitics {} {
  source $::platform/setRC.tcl
  # Clock nets run on M5 and above, so the stock clock estimate of 51 ohm/um
  # would overstate insertion delay.
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc save_stage {stage} {
  set base build/$::level/$stage
  write_db  $base.odb
  write_def $base.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $base.v
}

proc load_stage {stage} {
  read_db build/$::level/$stage.odb
}
