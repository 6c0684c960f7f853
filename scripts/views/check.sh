#!/usr/bin/env bash
# Usage: check.sh VIEWS WORK RTL_FILES...
# Checks each hand-off view in VIEWS, then damages a copy of each with its
# case in tests/cases/views_* and requires the check to fail with the words
# that the case's 'expect:' lines give. A check that cannot run fails.
set -u
views=$1
work=$2
shift 2
rtl_files=("$@")
platform=${FLOW_PLATFORM:?FLOW_PLATFORM is not set}
pnr=${PNR:-}
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
klayout=${KLAYOUT:-klayout}
yosys=${YOSYS:-yosys}
cases=tests/cases
passed=0
failed=0
mkdir -p "$work/cases"

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }
show() { grep -h "^views" "$@" 2>/dev/null | sed 's/^/      /'; }

for tool in "$pnr" "$openroad" "$sta" "$klayout" "$yosys" python3 sed; do
    if [ -z "$tool" ] || ! command -v "$tool" > /dev/null; then
        echo "FAIL  tool '${tool:-the router}' is missing, so no view can be checked"
        echo "views check: 0 passed, 1 failed"
        exit 1
    fi
done

# CHECKS
# Each takes its files and a log name, and returns the check's exit status.
check_layout() {
    local database=$1 def=$2 log=$3 status=0
    rm -f "$log.database.txt" "$log.def.txt"
    VIEWS_DB=$database VIEWS_OUT=$log.database.txt "$pnr" -no_init -exit -threads 4 scripts/views/layout.tcl \
        > "$log.database.out" 2>&1 || status=1
    VIEWS_DEF=$def VIEWS_OUT=$log.def.txt FLOW_PLATFORM=$platform "$openroad" -no_init -exit -threads 4 \
        scripts/views/layout.tcl > "$log.def.out" 2>&1 || status=1
    {
        grep -h "^views" "$log.database.out" "$log.def.out"
        if [ -s "$log.database.txt" ] && cmp -s "$log.database.txt" "$log.def.txt"; then
            echo "views layout: the database and the DEF agree on the die and every pin, cell and net"
        else
            echo "views layout: the database and the DEF differ"
            diff "$log.database.txt" "$log.def.txt" | head -n 4
            status=1
        fi
    } > "$log.log"
    return $status
}

check_pins() {
    python3 scripts/views/pins.py --pins "$1" --lef "$2" --def "$3" > "$4.log" 2>&1
}

check_liberty() {
    local corner=$1 liberty=$2 lef=$3 log=$4 tag
    case $corner in slow) tag=SS ;; typical) tag=TT ;; fast) tag=FF ;; *) echo "no corner $corner" > "$log.log"; return 1 ;; esac
    VIEWS_LIB=$liberty VIEWS_LEF=$lef VIEWS_WORK=$(dirname "$log") \
        VIEWS_DRIVER_LIB=$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
        "$sta" -no_init -exit scripts/views/liberty.tcl > "$log.log" 2>&1
}

# The RTL top's ports come from the elaborated RTL. Its submodules are left
# as black boxes, and the kit cells and SRAMs that the wrappers hold are read
# from their Liberty.
rtl_ports() {
    local blackboxes=() file
    for file in "${rtl_files[@]}"; do
        [ "$(basename "$file" .sv)" = pfu ] || blackboxes+=(--blackboxed-module "$(basename "$file" .sv)")
    done
    "$yosys" -p "read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
        $platform/lib/NLDM/fakeram7_64x21.lib $platform/lib/NLDM/fakeregfile_64x64.lib; \
        read_slang ${blackboxes[*]} --top pfu ${rtl_files[*]}; tee -q -o $work/rtl_ports.txt portlist pfu" \
        > "$work/rtl_ports.log" 2>&1
}

check_netlist() {
    python3 scripts/views/netlist.py --rtl-ports "$work/rtl_ports.txt" --sim "$1" --lvs "$2" --def "$3" > "$4.log" 2>&1
}

check_spef() {
    VIEWS_NETLIST=$1 VIEWS_SPEF=$2 FLOW_PLATFORM=$platform "$sta" -no_init -exit scripts/views/spef.tcl > "$3.log" 2>&1
}

check_sdc() {
    VIEWS_MODE=$1 VIEWS_SDC=$2 VIEWS_NETLIST=$3 FLOW_PLATFORM=$platform "$sta" -no_init -exit scripts/views/sdc.tcl \
        > "$4.log" 2>&1
}

# The three timing views must keep the order of their corners (each is
# written in a session with its corner alone).
check_corners() {
    python3 scripts/views/corners.py "$1" "$2" "$3" > "$4.log" 2>&1
}

check_gds() {
    "$klayout" -zz -rd gds="$1" -rd def="$2" -rd allow_empty='^fake' -r scripts/views/gds.py > "$3.log" 2>&1
}

run() {
    local name=$1
    shift
    if "$@"; then pass "$name"; else fail "$name"; fi
    show "$work/$name"*.log | head -n 12
}

# VIEWS
for file in pfu.odb pfu.def pfu.gds pfu.lef pfu.v pfu_lvs.v pfu.spef pfu.pins \
            pfu_slow.lib pfu_typical.lib pfu_fast.lib pfu_func.sdc pfu_shift.sdc pfu_mbist.sdc; do
    [ -s "$views/$file" ] || fail "view $file is missing"
done

run layout check_layout "$views/pfu.odb" "$views/pfu.def" "$work/layout"
run pins check_pins "$views/pfu.pins" "$views/pfu.lef" "$views/pfu.def" "$work/pins"
for corner in slow typical fast; do
    run "liberty_$corner" check_liberty "$corner" "$views/pfu_$corner.lib" "$views/pfu.lef" "$work/liberty_$corner"
done
run liberty_corners check_corners "$views/pfu_slow.lib" "$views/pfu_typical.lib" "$views/pfu_fast.lib" \
    "$work/liberty_corners"
if rtl_ports; then
    run netlist check_netlist "$views/pfu.v" "$views/pfu_lvs.v" "$views/pfu.def" "$work/netlist"
else
    fail "netlist: the RTL top's ports could not be read, see $work/rtl_ports.log"
fi
echo "      gate-level runs take $views/pfu.v"
run spef check_spef "$views/pfu.v" "$views/pfu.spef" "$work/spef"
for mode in func shift mbist; do
    run "sdc_$mode" check_sdc "$mode" "$views/pfu_$mode.sdc" "$views/pfu.v" "$work/sdc_$mode"
done
run gds check_gds "$views/pfu.gds" "$views/pfu.def" "$work/gds"

# BAD INPUTS
# Each case must make its check fail and print every expected line.
bad_case() {
    local case=$1 log=$2
    shift 2
    if [ ! -s "$cases/$case" ]; then
        fail "case $case is missing"
        return
    fi
    if "$@"; then
        fail "case $case passed its check"
        return
    fi
    local expected missing=0
    while IFS= read -r expected; do
        if ! grep -qF -- "$expected" "$log"*.log; then
            echo "      '$expected' was not printed"
            missing=1
        fi
    done < <(sed -n 's/^# expect: //p' "$cases/$case")
    if [ "$missing" -eq 0 ]; then pass "case $case fails as it must"; else fail "case $case failed for another reason"; fi
}
damaged="$work/cases"

sed -f "$cases/views_layout_moved.sed" "$views/pfu.def" > "$damaged/pfu.def"
bad_case views_layout_moved.sed "$damaged/layout" check_layout "$views/pfu.odb" "$damaged/pfu.def" "$damaged/layout"

sed -f "$cases/views_pins_faults.sed" "$views/pfu.pins" > "$damaged/pfu.pins"
bad_case views_pins_faults.sed "$damaged/pins" check_pins "$damaged/pfu.pins" "$views/pfu.lef" "$views/pfu.def" "$damaged/pins"

sed -f "$cases/views_liberty_faults.sed" "$views/pfu_slow.lib" > "$damaged/pfu_slow.lib"
bad_case views_liberty_faults.sed "$damaged/liberty" \
    check_liberty slow "$damaged/pfu_slow.lib" "$views/pfu.lef" "$damaged/liberty_slow"

sed -f "$cases/views_liberty_corners.sed" "$views/pfu_slow.lib" > "$damaged/pfu_fast.lib"
bad_case views_liberty_corners.sed "$damaged/liberty_corners" \
    check_corners "$views/pfu_slow.lib" "$views/pfu_typical.lib" "$damaged/pfu_fast.lib" "$damaged/liberty_corners"

sed -f "$cases/views_netlist_faults.sed" "$views/pfu.v" > "$damaged/pfu.v"
bad_case views_netlist_faults.sed "$damaged/netlist" \
    check_netlist "$damaged/pfu.v" "$views/pfu_lvs.v" "$views/pfu.def" "$damaged/netlist"

sed -f "$cases/views_spef_renamed.sed" "$views/pfu.spef" > "$damaged/pfu.spef"
bad_case views_spef_renamed.sed "$damaged/spef" check_spef "$views/pfu.v" "$damaged/pfu.spef" "$damaged/spef"

sed -f "$cases/views_sdc_faults.sed" "$views/pfu_func.sdc" > "$damaged/pfu_func.sdc"
bad_case views_sdc_faults.sed "$damaged/sdc" check_sdc func "$damaged/pfu_func.sdc" "$views/pfu.v" "$damaged/sdc_func"

rm -f "$damaged/pfu.gds"
"$klayout" -zz -rd source="$views/pfu.gds" -rd target="$damaged/pfu.gds" -r "$cases/views_gds_faults.py" \
    > "$damaged/gds_faults.log" 2>&1
bad_case views_gds_faults.py "$damaged/gds" check_gds "$damaged/pfu.gds" "$views/pfu.def" "$damaged/gds"

echo "views check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
