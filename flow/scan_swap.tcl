# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its scan twin
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan enable reaches every scan flop straight from its port here. The
# placement stage buffers it, and the clock tree stage will give it a tree.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The twins keep the flops' pin names and add SCD and SCE. A master with more
# pins can't be swapped in place, so each flop is made again under its own
# name with its nets. SCD stays open until the chains are stitched.
set scan_twin [dict create {*}$scan_cells]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { incr plain }
}
puts "scan flops swapped: $swapped, plain flops left: $plain"
if {$plain} {
    error "$plain flops have no scan twin"
}

write_db $::env(OUT_DB)
stage_done scan_swap
