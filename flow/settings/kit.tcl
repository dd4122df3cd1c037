set top slsc

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ring_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef \
                    $sram_dir/lef/$ring_master.lef $sram_dir/lef/$bank_master.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${ring_master}_slow_1p08V_125C.lib \
                    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${ring_master}_fast_1p32V_m55C.lib \
                    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
