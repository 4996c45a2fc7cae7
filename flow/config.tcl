# Ashburton-CRG flow settings

# Design
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set design_name crg
set design_json [file join $project_dir design.json]
set build_dir [file join $project_dir build crg]
set phases [expr {[info exists ::env(PHASES)] ? $::env(PHASES) : 16}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit
if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set"
}
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2]
set cell_dir [file join $kit_dir libs.ref sg13g2_stdcell]
set sram_dir [file join $kit_dir libs.ref sg13g2_sram]
set tech_lef [file join $cell_dir lef sg13g2_tech.lef]
set cell_lef [file join $cell_dir lef sg13g2_stdcell.lef]
set cell_gds [file join $cell_dir gds sg13g2_stdcell.gds]
set cell_verilog [file join $cell_dir verilog sg13g2_stdcell.v]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs {}
set macro_gds {}
foreach macro $macros {
    lappend macro_lefs [file join $sram_dir lef $macro.lef]
    lappend macro_gds [file join $sram_dir gds $macro.gds]
}

# Layer RC and extraction rules of the OpenROAD platform
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
}

# Corners
set slow_corner slow_1p08V_125C
set typical_corner typ_1p20V_25C
set fast_corner fast_1p32V_m40C
set corners [list $slow_corner $typical_corner $fast_corner]
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
set sram_view($slow_corner) slow_1p08V_125C
set sram_view($typical_corner) typ_1p20V_25C
set sram_view($fast_corner) fast_1p32V_m55C
# The cells' timing views come from the OpenROAD platform, whose Liberty the sign-off reads. The kit's libs.ref
# copy is a later revision (0.1.4 against 0.1.3) and put a register-to-clock-gate path 0.16 ns from sign-off.
# The SRAM views stay the kit's, because the platform's copies give their outputs a limit of 6.4e-14 pF.
if {![info exists platform_dir]} {
    error "FLOW_HOME is not set"
}
set liberty_dir [file join $platform_dir lib]
foreach corner $corners {
    set cell_lib($corner) [file join $liberty_dir sg13g2_stdcell_$corner.lib]
    set libs($corner) [list $cell_lib($corner)]
    foreach macro $macros {
        lappend libs($corner) [file join $sram_dir lib ${macro}_$sram_view($corner).lib]
    }
}

# Capacitance of each corner against the nominal extraction
# OpenRCX has one model for the kit, and sign-off scales its capacitance by corner (C_UNIT 1.12 PF at slow and
# 0.88 PF at fast in its SPEF headers). The flow reads the same scaled copies.
set capacitance_scale($slow_corner) 1.12
set capacitance_scale($typical_corner) 1.00
set capacitance_scale($fast_corner) 0.88

# Constraints
set clock_period(clk_pix) 8.695
set clock_period(clk_fab) 7.518
set clock_period(clk_ctl) 40.0
set sdc(func) [file join $project_dir constraints crg_func.sdc]
set sdc(shift) [file join $project_dir constraints crg_shift.sdc]
set sdc(flow) [file join $project_dir constraints crg_flow.sdc]

# Cells kept out
# The announced kit update bans drive-1 AOI and OAI cells with four or more inputs and every delay cell.
# a22oi_1 and a221oi_1 have no drive-2 twin, so they stay out from the first synthesis on.
set dont_use_update {sg13g2_a22oi_1 sg13g2_a221oi_1}
# The RTL wrappers place the only clock gates.
set dont_use_kit {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use [concat $dont_use_update $dont_use_kit]
# Delay cells are left to hold repair, where their count is the forecast for the kit update. Pads are kept
# out of synthesis, or ABC takes input pads for buffers.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_synth [concat $dont_use $delay_cells {sg13g2_IOPad*}]

# Synthesis
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer {sg13g2_buf_1 A X}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_mapping default
set abc_delay_ps [expr {round($clock_period(clk_pix) * 1000)}]
set synth_netlist [file join $build_dir synth.v]

# Floorplan
set place_site CoreSite

# Power grid
set top_supply_layer TopMetal1

# Routing
set signal_layers {Metal2 Metal5}
