# Planted fault P1 retired, P5 drawn

Run on the working tree of 3801485 with the table and `tools/plant.py` of this change:
`python3 tools/plant.py run --only P5`, and `python3 tools/plant.py show` for the others.

P1 was drawn in 2d6976a at line 82 of `rtl/rx/rx_port.sv`: `nibble_phase <= 1'b0;` in the
gigabit branch of the byte assembly, with zero-to-one. That file held the statement three times
(reset at line 70, the gigabit branch at 82, the 100 Mb/s byte close at 91). The row kept only its
line and anchor, and `locate()` took the exact copy nearest the recorded line. After de9284e the
copies sat at 68, 77 and 82, so line 82 named the 100 Mb/s clear. 84274a2 then deleted the gigabit
branch's clear, so the drawn logic was gone and the row should have been retired. After 733cf1d
the nearest copy was the reset branch and the fault went uncaught, and 1bbd913 moved the row to
line 86 so that the 100 Mb/s clear was mutated again. No commit recorded either change of
statement.

A row now also records which copy of its anchor it is (occurrence, counted from the top of the
file) and its enclosing line (the nearest earlier code line with less indentation, or the line
before a top-level line). `locate()` returns a line only when the recorded line's nearest copy,
the occurrence and the enclosing line all name the same copy, and otherwise the row is an error
and `make planted` fails. `tools/plant.py show` prints where each row lands, and a pytest test
runs it on the committed table. The old `locate()` accepted the third copy for a row recorded at
the second (`tests/python/test_plant.py`, nearest-copy case); the new one refuses it.

P1 is marked deleted, by the rule that a row leaves when its logic is deleted. The new row was
drawn from the same file and check with `python3 tools/plant.py draw --seed 5
rtl/rx/rx_port.sv:unit:rx`:

```
P5: rtl/rx/rx_port.sv:430 zero-to-one -> unit:rx
```

It sets the reset value of `match_read_open` to 1. The receive unit testbench passes on it:

```
tb_rx: 8273 passed, 0 failed
P5 rtl/rx/rx_port.sv:430 zero-to-one [unit:rx]: missed
```

The flag selects only the read data returned with a rule access's response, a rule read sets it
before its own response, and the bridge sends no data with a register write reply. The fault is
therefore not visible at any port, and P5 stays in the table as a listed miss (status missed).
`make planted` now fails when a listed miss is caught, so the status has to be changed by hand.

| Row | Before | After |
|---|---|---|
| P1 | mutated the 100 Mb/s byte close (never drawn), reported caught | deleted |
| P5 | none | drawn, missed, listed |
