# libs(CORNER): every Liberty file of the corner (slow, typ or fast)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pad_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set site CoreSite

# corners
set corners {slow typ fast}
array set corner_name {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set pad_corner {
  slow slow_1p08V_3p0V_125C
  typ  typ_1p2V_3p3V_25C
  fast fast_1p32V_3p6V_m40C
}

# the SRAM views have no fast corner at -40 C, so -55 C stands in for it
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# memories
set sram_macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The kit's own views are used for every macro. The platform's copy of the
# 512x64 Liberty gives A_DOUT a maximum load of 6.4e-14 pF, which stops
# repair_design, where the kit has 0.064 pF.
set sram_lefs {}
array set sram_libs {slow {} typ {} fast {}}
foreach macro $sram_macros {
  lappend sram_lefs $sram_dir/lef/$macro.lef
  foreach corner $corners {
    lappend sram_libs($corner) $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
}

# libraries by corner
foreach corner $corners {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
  set pad_lib($corner) $pad_dir/lib/sg13g2_io_$pad_corner($corner).lib
  set libs($corner) [concat [list $cell_lib($corner) $pad_lib($corner)] $sram_libs($corner)]
}

# cells kept out of mapping and repair
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_IOPad*
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# scan
array set scan_flop {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
