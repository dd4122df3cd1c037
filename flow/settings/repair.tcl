# Hold margins of repair. Hold into the memories needs 0.1 ns more, which is
# added to their clock pins' hold uncertainty in the flow alone.
set hold_margin 0.05
set memory_hold_margin 0.1
