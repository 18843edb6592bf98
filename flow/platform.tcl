# ----------------------------------------------------------------------------
# platform.tcl
# IHP SG13G2 views, corners and layers
# ----------------------------------------------------------------------------

# Kit folders
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set kit_sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Technology and cell views
set tech_lef   $kit_platform/lef/sg13g2_tech.lef
set cell_lef   $kit_platform/lef/sg13g2_stdcell.lef
set rc_script  $kit_platform/setRC.tcl

# Corners by role
set corner_names {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
set sram_corner_names {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

# SRAM macros
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc cell_lib {role} {
  return $::kit_platform/lib/sg13g2_stdcell_[dict get $::corner_names $role].lib
}

proc sram_libs {role} {
  set files {}
  foreach master $::sram_masters {
    lappend files $::kit_sram/${master}_[dict get $::sram_corner_names $role].lib
  }
  return $files
}

proc sram_lefs {} {
  set files {}
  foreach master $::sram_masters {
    lappend files $::kit_sram_lef/$master.lef
  }
  return $files
}

# Synthesis cells
set tie_high   {sg13g2_tiehi L_HI}
set tie_low    {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load   6.0

# Kept from mapping and repair. The clock gates are instantiated through
# their wrapper only, and the pad cells would be taken as input buffers.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_IOPad*
}

# Scan twins of the mapped flip-flops
set scan_twins {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# Placement and routing layers
set place_site      CoreSite
set row_height      3.78
set site_width      0.48
set pin_layer_hor   Metal3
set pin_layer_ver   Metal2
set min_route_layer Metal2
