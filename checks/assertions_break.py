import sys
from pathlib import Path

# the two survivors of sign-off's mutation check
LANE_RESET = """\
    if (!rst_n) begin
      select_active <= 1'b0;
      select_step <= 5'd0;
      select_index <= 5'd0;
    end else begin
      select_active <= next_active;
"""
LANE_NO_RESET = """\
    if (!rst_n) begin
      select_step <= 5'd0;
      select_index <= 5'd0;
    end else begin
"""
LANE_PORT_A = "  // old sum read on port A\n"
LANE_ZERO = """\
  if (LANE == 0) begin : g_no_reset
    always_ff @(posedge core_clk) select_active <= next_active;
  end else begin : g_reset
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) select_active <= 1'b0;
      else select_active <= next_active;
    end
  end

"""
PAIR_VALID = "  assign pair_valid = delay_valid[DEPTH-1];\n"
PAIR_VALID_STUCK = "  assign pair_valid = {1'b1, delay_valid[DEPTH-1][4:0]};\n"

MUTANTS = {
    "select_active": ("slsc_lane.sv", "select_active of lane 0 never reset",
                      [(LANE_RESET, LANE_NO_RESET), (LANE_PORT_A, LANE_ZERO + LANE_PORT_A)]),
    "delay_valid": ("slsc_pair_buffer.sv", "bit of lag 6 in the last entry of delay_valid stuck at 1",
                    [(PAIR_VALID, PAIR_VALID_STUCK)]),
}

mutant, target = sys.argv[1], Path(sys.argv[2])
name, change, edits = MUTANTS[mutant]
target.mkdir(parents=True, exist_ok=True)
edited = False
for source in sys.argv[3:]:
    text = Path(source).read_text()
    if Path(source).name == name:
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"{source} has no single place for the mutant {mutant}")
            text = text.replace(old, new)
        text = f"// made by checks/assertions_break.py from {source}, {change}\n" + text
        print(f"{target / name}: {change}")
        edited = True
    (target / Path(source).name).write_text(text)
if not edited:
    sys.exit(f"{name} is not among the sources")
