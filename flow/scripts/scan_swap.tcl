# ============================================================================
# scan_swap.tcl  Swap rising-edge flip-flops for scan flip-flops
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no net scan_en"
}

# Statements of a written SDC, one a line, sorted
proc statements {path} {
    set stream [open $path]
    set text [regsub -all {\\\n\s*} [read $stream] " "]
    close $stream
    return [lsort [split $text "\n"]]
}

# Flip-flops to rebuild
set rebuilt_cells [get_cells -filter "ref_name =~ DFFHQNx*_ASAP7_75t_*" *]
set rebuilt [lmap cell $rebuilt_cells {sta::sta_to_db_inst $cell}]
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match DFFHQNx* $master_name]} {
        dict incr kept $master_name
    }
}

# Constraints before the swap
set constraints_before [file join $::env(OBJECTS_DIR) scan_swap_before.sdc]
set constraints_after  [file join $::env(OBJECTS_DIR) scan_swap_after.sdc]
write_sdc -no_timestamp $constraints_before

# A destroyed instance drops out of the exceptions that name it, and an
# exception left without its -to then covers the whole clock. Exceptions to
# and from the flip-flops are removed here and come back when the constraints
# are read again after the swap, so the first stages of the synchronizers are
# found by structure among the new instances.
unset_path_exceptions -to $rebuilt_cells
unset_path_exceptions -from $rebuilt_cells

# DFFHQNx<n> has the scan twin SDFHx<n> with the same QN polarity. dbInst
# swapMaster needs equal pins, and replace_cell leaves the cell unchanged
# without an error, so each flip-flop is rebuilt under its own name.
set swapped 0
foreach inst $rebuilt {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_${flavour} for $name"
    }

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

# Constraints again
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp $constraints_after

# The constraints must come out of the swap as they went in, and every cell
# that they name must be a scan flip-flop by now
set before [statements $constraints_before]
set after  [statements $constraints_after]
set lost  [lmap statement $before {if {$statement in $after} continue; set statement}]
set added [lmap statement $after {if {$statement in $before} continue; set statement}]
if {[llength $lost] || [llength $added]} {
    error "scan_swap.tcl: [llength $lost] statements of the constraints lost in the swap and [llength $added] added,\
        first '[lindex $lost 0]' and '[lindex $added 0]' ($constraints_after)"
}
set named [lsort -unique [lmap {match name} [regexp -all -inline {get_cells \{([^\}]+)\}} [join $after "\n"]] {set name}]]
set plain {}
foreach name $named {
    set cell [get_cells -quiet [list $name]]
    if {[llength $cell] != 1 || ![string match SDFH* [get_property $cell ref_name]]} {
        lappend plain $name
    }
}
if {[llength $plain]} {
    error "scan_swap.tcl: the constraints name [llength $plain] cells that are no scan flip-flops, first [lindex $plain 0]"
}
set exceptions [llength [lsearch -all -regexp $after {^set_(max_delay|min_delay|false_path|multicycle_path) }]]
puts "Scan swap: constraints read again, $exceptions exceptions unchanged, naming [llength $named] scan flip-flops"
