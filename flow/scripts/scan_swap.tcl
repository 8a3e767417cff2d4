# ============================================================================
# scan_swap.tcl  Swap rising-edge flip-flops for scan flip-flops
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no net scan_en"
}

# A rebuilt instance drops out of the constraints that name it, which turns
# an exception to it into one to the whole clock. The instances that the
# constraints name (the first stages of the synchronizers) keep their flip-flop.
set constraints [file join $::env(OBJECTS_DIR) scan_swap.sdc]
write_sdc $constraints
set stream [open $constraints]
set named [regexp -all -inline {get_cells \{([^\}]+)\}} [read $stream]]
close $stream
set named [lmap {match name} $named {set name}]

# DFFHQNx<n> has the scan twin SDFHx<n> with the same QN polarity. dbInst
# swapMaster needs equal pins, so each flip-flop is rebuilt under its own name.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    if {[$inst getName] in $named} {
        dict incr kept "$master_name (named by the constraints)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flip-flops to SDFH"
dict for {master count} $kept {
    puts "Scan swap: $count $master kept"
}
