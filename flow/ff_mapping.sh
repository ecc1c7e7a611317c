# yosys steps of synth_ecp5 with the project's flip-flop mapping, sourced by every synthesis script.
# The eight flip-flops of a logic tile share one LSR, so a synchronous reset on LSR claims tiles of
# its own for each condition. Synchronous sets and resets are built in LUTs instead, which leaves LSR
# to the asynchronous reset copies (Floorplan, "Control sets").
synth_steps() {
  echo "synth_ecp5 -nowidelut -top $1 -run :map_ffs;" \
    "dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_DLATCH_?_ x;" \
    "synth_ecp5 -nowidelut -top $1 -run map_ffs:"
}
