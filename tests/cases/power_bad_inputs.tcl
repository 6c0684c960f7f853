# Each case runs one of the power scripts on a bad input. It passes only when
# the script exits with an error and prints every one of the expected words.

case gating_ungated openroad scripts/power/gating_share.tcl {
    POWER_NETLIST tests/fixtures/power/ungated.v
    POWER_CLOCK_PORTS {clk axi_clk}
    POWER_GATED_MIN_PCT 95
    POWER_SLVT_MAX_PCT 28
    POWER_REPORT ungated.txt
} {{1 of 4 registers} {GATING FAIL} {3 of 6 standard cells} {VT FAIL}}

case gating_clock_port_missing openroad scripts/power/gating_share.tcl {
    POWER_NETLIST tests/fixtures/power/ungated.v
    POWER_CLOCK_PORTS {clk core_clk}
    POWER_GATED_MIN_PCT 95
    POWER_SLVT_MAX_PCT 28
    POWER_REPORT ungated.txt
} {{no clock port core_clk}}

case ratios_idle_high tclsh {scripts/power/power_ratios.tcl tests/fixtures/power/ratios 15 35 none} {} \
    {{idle +12.000 +30.00%  at most 15% FAIL} {POWER RATIOS FAIL}}

case ratios_run_missing tclsh {scripts/power/power_ratios.tcl tests/fixtures/power 15 35 none} {} \
    {{missing tests/fixtures/power/workload.power}}

case activity_bench_fails tclsh {scripts/power/activity.tcl tests/fixtures/power/failing_bench.sh workload
                                  full_load_start_ns full_load_end_ns pfu_tb.dut workload.saif} {} \
    {{bench run did not pass}}

case activity_window_missing tclsh {scripts/power/activity.tcl tests/fixtures/power/windowless_bench.sh workload
                                     full_load_start_ns full_load_end_ns pfu_tb.dut workload.saif} {} \
    {{the run prints no FIGURE full_load_start_ns}}

case power_other_scope openroad scripts/power/power_run.tcl {
    POWER_SPEF {}
    POWER_RUN workload
    POWER_SAIF tests/fixtures/power/other_scope.saif
    POWER_FIGURES workload.power
    POWER_ANNOTATED_MIN_PCT 95
} {{only 0.0% of}}

case ir_vss_missing openroad scripts/power/ir_map.tcl {
    POWER_SAIF tests/fixtures/power/other_scope.saif
    POWER_IR_DIR ir
    POWER_IR_SCALE 1.25
    POWER_IR_MAX_PCT 3
    POWER_SUPPLY_V 0.70
    POWER_MACRO_MW {fakeregfile_64x64 1.1 fakeram7_64x21 0.4}
    POWER_SOURCES tests/fixtures/power/sources_no_vss.toml
} {{no sources.VSS}}

case ir_macro_estimate_missing openroad scripts/power/ir_map.tcl {
    POWER_SAIF tests/fixtures/power/other_scope.saif
    POWER_IR_DIR ir
    POWER_IR_SCALE 1.25
    POWER_IR_MAX_PCT 3
    POWER_SUPPLY_V 0.70
    POWER_MACRO_MW {fakeregfile_64x64 1.1}
    POWER_SOURCES signoff/pfu.toml
} {{no power estimate for macro fakeram7_64x21}}

case ir_source_off_top_layer openroad scripts/power/ir_map.tcl {
    POWER_SAIF tests/fixtures/power/other_scope.saif
    POWER_IR_DIR ir
    POWER_IR_SCALE 1.25
    POWER_IR_MAX_PCT 3
    POWER_SUPPLY_V 0.70
    POWER_MACRO_MW {fakeregfile_64x64 1.1 fakeram7_64x21 0.4}
    POWER_SOURCES tests/fixtures/power/sources_on_m8.toml
} {{is on M8, not on the top supply layer}}

case breakdown_saif_missing openroad scripts/power/power_breakdown.tcl {
    POWER_RUNS {workload idle partial}
    POWER_SAIF_DIR tests/fixtures/power
    POWER_BREAKDOWN breakdown.tsv
} {{missing input: 'tests/fixtures/power/workload.saif'}}

case estimate_saif_missing openroad scripts/power/power_estimate.tcl {
    POWER_SAIF tests/fixtures/power/workload.saif
} {{missing input: 'tests/fixtures/power/workload.saif'}}
