#!/usr/bin/env bash
# =============================================================================
# run_status.sh
# Builds the STATUS and ERROR testbench and runs it
# =============================================================================

BUILD=${BUILD:-build/tb_status}
source "$(dirname "$0")/bench_common.sh"
RTL_DIR=${RTL_DIR:-rtl}
need_source "$RTL_DIR/monal_fst.sv"
write_icg_model "$BUILD/icg_model.v"

# Packages come first
PACKAGES=$(ls "$RTL_DIR"/*_constants.sv 2>/dev/null)
MODULES=$(ls "$RTL_DIR"/*.sv | grep -v '_constants\.sv$')
build_bench monal_fst_status_tb $PACKAGES $MODULES "$BUILD/icg_model.v" tb/monal_fst_status_tb.sv

# The bench runs at this core_clk period and again at twice it
PERIOD_NS=20
run_bench monal_fst_status_tb ${*:-grind_above_p error_bits}
