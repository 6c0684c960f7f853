source flow/common.tcl
set view $::env(FLOW_VIEW)
set views $results/views
set corner [expr {$view eq "liberty" ? $::env(FLOW_VIEW_CORNER) : "slow"}]
open_stage 13_final $corner

switch $view {
    abstract {
        write_abstract_lef $views/pfu.lef
    }
    netlist {
        # Taps, fill and decap have no function, so the simulation netlist
        # leaves them out. The LVS netlist keeps every cell and the supplies.
        set physical {}
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
            set type [[[ord::get_db] findMaster $master] getType]
            if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $master]} {
                lappend physical $master
            }
        }
        puts "views: physical cells [join $physical {, }]"
        write_verilog -remove_cells $physical $views/pfu.v
        write_verilog -include_pwr_gnd $views/pfu_lvs.v
    }
    sdc {
        set mode $::env(FLOW_VIEW_MODE)
        read_spef $results/pfu.spef
        set ::clock_tree_built 1
        read_sdc constraints/pfu_$mode.sdc
        write_sdc $views/pfu_$mode.sdc
    }
    liberty {
        # The model is written from constraints without set_driving_cell,
        # since that cell's delay would otherwise go into every arc of the
        # clock port. Those copies live under the views folder and source
        # each other by paths from there.
        read_spef $results/pfu.spef
        set ::clock_tree_built 1
        set here [pwd]
        cd $views
        read_sdc $::env(FLOW_SDC)
        cd $here
        set_propagated_clock [all_clocks]
        write_timing_model -library_name pfu_$corner -cell_name pfu $views/pfu_$corner.lib
    }
    default {
        fail "unknown view $view"
    }
}
