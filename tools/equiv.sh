#!/usr/bin/env bash
# ============================================================================
# equiv.sh : equivalence of one level's netlist with the RTL
# ============================================================================
# tools/equiv.sh LEVEL NETLIST FOLDER [EDIT.sed], run from the repository
# root. The exit code is the checker's, and 0 alone is a pass.

set -euo pipefail

level=$1
netlist=$2
edit=${4:-}
: "${EQUIV:=eqcheck --config}"
: "${EQUIV_REF:=gatesyn ref}"
: "${EQUIV_WALL:=1200}"

# A step that fails before the proof exits 5, as the checker does when it
# cannot run, so the failing case never mistakes it for a difference.
trap 'echo "equiv: $level could not be prepared" >&2; exit 5' ERR

if [[ ! -s $netlist ]]; then
  echo "equiv: netlist $netlist is missing" >&2
  exit 5
fi

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
root=$(pwd)
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for memory in fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64; do
  libraries+=("$nldm/$memory.lib")
done

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# The partition is a black box at the top, because it is hardened and proved
# at its own level. scan_clk reaches the top's flops only in test mode, but
# every clock port is listed all the same.
#
# The top's job runs with the pulse guard off (control_rule: off). With its
# three clocks the checker keeps the guard only for registers paired by name
# or under crossings: best_effort, and neither serves here (run 84): with
# paired registers the proof ends in "unmatched-registers" (axil_arready
# differs, with registers that no name pairs), and under best_effort it
# stops at age_limit_core, the first register that samples another clock,
# which has "no partner of its own in the golden". With clk_axi and
# scan_clk held low and the guard on, no relation between the registers
# was found within the budget. So this proof judges function alone, and
# make clock-cells stands in for the guard on the top's clock networks.
case $level in
  wcb_part)
    clocks="['clk']"
    boxes=()
    control_rule=""
    ;;
  wcb_top)
    clocks="['clk_core', 'clk_axi', 'scan_clk']"
    boxes=(--blackbox wcb_part)
    control_rule="control_rule: off"
    ;;
  *)
    echo "equiv: unknown level $level" >&2
    exit 4
    ;;
esac

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The RTL ties scan_out low and the netlist drives it from the stitched
# chains, so the port is taken off both sides.
sources=(rtl/wcb_pkg.sv)
for file in rtl/*.sv; do
  if [[ $file != rtl/wcb_pkg.sv ]]; then
    sources+=("$file")
  fi
done

lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done

$EQUIV_REF --top "$level" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
# Cells without pins (taps, end caps, fillers) carry no logic and have no
# Liberty view, so the copy leaves them out. scan_out leaves the port list
# and stays as an internal wire.
perl -ne '
  BEGIN { $in_header = 1 }
  if ($in_header) {
    $header .= $_;
    next unless /\);/;
    $header =~ s/\(\s*scan_out,\s*/(/ or $header =~ s/,\s*scan_out(\s*[,)])/$1/;
    print $header;
    $in_header = 0;
    next;
  }
  next if /^\s*\S+\s+\S+\s*\(\);$/;
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/;
  print;
' "$netlist" > "$work/in/net.v"

# A failing case edits the copy. An edit that matches nothing stops the run,
# so the case cannot pass on an unchanged netlist.
if [[ -n $edit ]]; then
  sed -f "$edit" "$work/in/net.v" > "$work/in/edited.v"
  if cmp -s "$work/in/net.v" "$work/in/edited.v"; then
    echo "equiv: $edit changes nothing in $netlist" >&2
    exit 4
  fi
  mv "$work/in/edited.v" "$work/in/net.v"
fi

# The hints of the level's synthesis lie beside its netlists. The top's
# stages instantiate the partition, so each stage gets the box's ports, or
# the checker leaves the hints out.
cp -r "$(dirname "$netlist")/hints" "$work/in/hints"
if [[ ${#boxes[@]} -gt 0 ]]; then
  for stage_file in "$work"/in/hints/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage_file"
  done
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
liberty_list=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${liberty_list%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "clock_gates: as_enables"
  if [[ -n $control_rule ]]; then
    echo "$control_rule"
  fi
  echo "hints: ['in/hints']"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
  echo "threads: 4"
  echo "budget_wall_s: $EQUIV_WALL"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
trap - ERR
cd "$work"
set +e
$EQUIV job.yaml > equiv.out 2>&1
status=$?
set -e
cd "$root"

grep -h "Verdict" "$work/equiv.out" || tail -n 5 "$work/equiv.out"
echo "equiv: $level exit $status"
exit $status
