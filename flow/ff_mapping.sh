# yosys steps of synth_ecp5 with the project's flip-flop mapping, sourced by every synthesis script.
# The eight flip-flops of a logic tile share one LSR, so a synchronous reset on LSR claims tiles of
# its own for each condition. Synchronous sets and resets are built in LUTs instead, which leaves LSR
# to the asynchronous reset copies (Floorplan, "Control sets").
synth_steps() {
  echo "synth_ecp5 -nowidelut -top $1 -run :map_ffs;" \
    "dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_DLATCH_?_ x;" \
    "synth_ecp5 -nowidelut -top $1 -run map_ffs:"
}

# keep on a wire does not stop opt_merge from merging the registers that drive it, so every
# flip-flop driving a kept wire (reset copies, synchronizer stages, per-port copies) is kept itself.
# Run after proc, before any opt pass.
keep_steps() {
  echo "setattr -set keep 1 a:keep %ci1 t:\$*dff* %i;"
}
