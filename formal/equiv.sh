#!/usr/bin/env bash
# Sequential equivalence of a rewritten module with its reference.
#   formal/equiv.sh NAME BUILD_DIR REFERENCE_MODULE REVISED_MODULE SOURCES...
# The sources hold both modules and whatever they need. Registers and wires are
# paired by name, proved over two steps and then by induction; the check passes
# only when Yosys proves every pair (equiv_status -assert). A pad cell, whose
# negative-edge view the proof does not take, is replaced by a function of its
# inputs, which are registers paired by name.
set -u
name=$1 directory=$2 reference=$3 revised=$4
shift 4
mkdir -p "$directory"
cat > "$directory/ddr_out.sv" <<'CELL'
module ddr_out #(parameter int WIDTH = 1) (
  input logic clk, input logic [WIDTH-1:0] rise_data, input logic [WIDTH-1:0] fall_data,
  output logic [WIDTH-1:0] pad
);
  assign pad = rise_data ^ fall_data;
endmodule
CELL
sources=()
for source in "$@"; do
  [ -f "$source" ] || { echo "equiv $name: FAIL, source $source not found"; exit 1; }
  [ "$(basename "$source")" = ddr_out.sv ] && source=$directory/ddr_out.sv
  sources+=("$source")
done
command -v yosys >/dev/null || { echo "equiv $name: FAIL, yosys not found"; exit 1; }
cat > "$directory/equiv.ys" <<SCRIPT
read_slang -D SYNTHESIS ${sources[*]} --top $reference --top $revised
proc
rename $reference reference
rename $revised revised
flatten reference revised
opt_clean
equiv_make reference revised equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
if timeout 600 yosys -q -l "$directory/equiv.log" "$directory/equiv.ys" >/dev/null 2>&1; then
  echo "equiv $name: pass, $(grep -m 1 -o '[0-9]* are proven and [0-9]* are unproven' "$directory/equiv.log")"
else
  summary=$(grep -m 1 -o '[0-9]* are proven and [0-9]* are unproven' "$directory/equiv.log" 2>/dev/null)
  echo "equiv $name: FAIL${summary:+, $summary} ($directory/equiv.log)"
  exit 1
fi
