# ============================================================================
# sram_checks.tcl  Worst setup and hold at the SRAM macros' inputs
# ============================================================================

# Environment: ODB (a signed database), SPEF (sign-off's parasitics of CORNER),
# CORNER (SS, TT or FF), PROJECT_DIR. Mode func, one corner a session, the
# project's SDC with the SRAM derates.
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(CORNER)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*] {
    read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
puts "sram_checks: $corner, [llength $macro_inputs] macro input pins"
foreach check {max min} {
    report_checks -path_delay $check -to $macro_inputs -format full -digits 4
}
