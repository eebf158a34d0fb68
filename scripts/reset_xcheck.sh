#!/usr/bin/env bash
# ---------------------------------------------------------------------
# reset_xcheck.sh: four-state reset check of the RTL or netlists
# ---------------------------------------------------------------------
# Usage: reset_xcheck.sh rtl WORK RTL_DIR
#        reset_xcheck.sh netlist WORK TOP.v SLICE.v CELLS.v
set -u
mode=${1:-}
work=${2:-}
testbench=tests/cases/reset_xcheck_tb.sv

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

for variable in SIM SIM_TOP_OPTION SIM_NETLIST_OPTIONS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set; run through make"
done

case $mode in
  rtl)
    rtl=${3:-rtl}
    [ -f "$rtl/irf_pkg.sv" ] || fail "no RTL in $rtl"
    files=("$rtl/irf_pkg.sv" "$testbench")
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/irf_pkg.sv" ] || files+=("$file")
    done
    files+=(tb/cells/ICGx1_ASAP7_75t_R.sv)
    options=()
    ;;
  netlist)
    [ $# -eq 5 ] || fail "netlist mode takes WORK TOP.v SLICE.v CELLS.v"
    files=(rtl/irf_pkg.sv "$testbench" "$3" "$4" "$5")
    read -r -a options <<< "$SIM_NETLIST_OPTIONS"
    ;;
  *)
    fail "mode must be rtl or netlist"
    ;;
esac

for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

mkdir -p "$work"
log=$work/sim.log
read -r -a simulator <<< "$SIM"
read -r -a top <<< "$SIM_TOP_OPTION"
start=$(date +%s)
echo "${simulator[*]} ${options[*]} ${files[*]} ${top[*]} reset_xcheck_tb" > "$log"
"${simulator[@]}" "${options[@]}" "${files[@]}" "${top[@]}" reset_xcheck_tb >> "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(unknown|RESET VALUE|AXI|grp_stall =|s_axi_arready =|only|no s_axi|operations were)' "$log" | head -20
grep -E '^((axi_)?rst_n (falls|rises)|grp_stall:|opd_valid:|s_axi_[a-z]+:|u_slice_[0-7].par_err:|groups )' "$log"
closing=$(grep -E '^reset xcheck: [0-9]+ passed, [0-9]+ failed' "$log")
echo "reset xcheck $mode: ${closing:-no result}, simulator exit $status, $seconds s"

[ -n "$closing" ] || { tail -20 "$log"; fail "the simulation did not finish, see $log"; }
[ $status -eq 0 ] && [[ $closing == *" 0 failed" ]] || fail "unknown or wrong control outputs, see $log"
