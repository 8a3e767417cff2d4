# ============================================================================
# views.tcl  Hand-off views of the signed database
# ============================================================================

# VIEW names the view that the session writes (abstract, parasitics,
# constraints or model) from VIEWS_ODB into VIEWS_DIR.
foreach name {VIEW VIEWS_ODB VIEWS_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views.tcl: $name is not set"
    }
}
set view     $::env(VIEW)
set stem     $::env(VIEWS_DIR)/seimas_fdc
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS TT FF}

# Standard cells and the SRAMs' typical view, into one named corner when
# several are defined
proc read_corner {corner {into ""}} {
    set libraries [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
    if {[llength $libraries] == 0} {
        error "views.tcl: no $corner Liberty under $::platform/lib/NLDM"
    }
    foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
        lappend libraries $::platform/lib/NLDM/$macro.lib
    }
    foreach library $libraries {
        if {$into eq ""} {
            read_liberty $library
        } else {
            read_liberty -corner $into $library
        }
    }
}

proc setting {name allowed} {
    if {![info exists ::env($name)] || $::env($name) ni $allowed} {
        error "views.tcl: $name must be one of $allowed"
    }
    return $::env($name)
}

switch $view {
    abstract {
        read_db $::env(VIEWS_ODB)
        write_abstract_lef -bloat_occupied_layers $stem.lef

        # Fillers, taps and decaps have no signal pin
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signal 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                        set signal 1
                    }
                }
                if {!$signal} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $stem.v
    }

    parasitics {
        read_db $::env(VIEWS_ODB)

        # The platform's RCX_RULES hold one process corner, so SS, TT and FF
        # share one extraction
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef ${stem}_SS.spef
        file copy -force ${stem}_SS.spef ${stem}_TT.spef
        file copy -force ${stem}_SS.spef ${stem}_FF.spef
    }

    constraints {
        set mode [setting SIGNOFF_MODE {func shift}]

        # The port budgets refer to the register nearest the mean clock
        # arrival, which is chosen over every corner loaded
        define_corners {*}$corners
        foreach corner $corners {
            read_corner $corner $corner
        }
        read_db $::env(VIEWS_ODB)
        foreach corner $corners {
            read_spef -corner $corner ${stem}_$corner.spef
        }

        set ::clock_tree_built 1
        read_sdc $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
        write_sdc -no_timestamp -digits 3 ${stem}_$mode.sdc
    }

    model {
        set corner [setting VIEWS_CORNER $corners]
        read_corner $corner
        read_db $::env(VIEWS_ODB)
        read_spef ${stem}_$corner.spef

        # write_timing_model adds the clock port's driving cell to every arc,
        # so the model is timed from the func SDC without set_driving_cell
        set source [open ${stem}_func.sdc]
        set text [string map [list "\\\n" " "] [read $source]]
        close $source
        set timing_sdc $::env(VIEWS_DIR)/logs/model_$corner.sdc
        set target [open $timing_sdc w]
        foreach line [split $text "\n"] {
            if {![string match "set_driving_cell *" $line]} {
                puts $target $line
            }
        }
        close $target
        read_sdc $timing_sdc

        write_timing_model -library_name seimas_fdc_$corner ${stem}_$corner.lib
    }

    default {
        error "views.tcl: unknown view '$view'"
    }
}
