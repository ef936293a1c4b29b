Token formatter in the mutant draw
==================================

The sign-off's mutant check reads the RTL through Yosys and runs the bench on what Yosys writes. The
formatter's byte writes with a variable lane (``words[w][8*literal_count +: 8]``, ``row[8*position[2:0]
+: 8]`` and ``copy_row[8*copy_dest[2:0] +: 8]``) came out as shifts of the byte by a negative amount,
written as part-selects with a negative start. The bench simulator reads such a select from bit zero, so
every byte landed in lane 0, and the unmutated basic run failed. The module was kept out of the draw
with a 'tool:' row in both configurations.

A short case shows the reading (Verilator 5.046 and Icarus Verilog 13 on the same file):

::

   logic [7:0]  a = 8'ha8;
   logic [33:0] s = -34'sd8;
   y = a[$signed(s) +: 32];    // Verilator: 000000a8, Icarus: xxxxa8xx

Fix
---

The writes are now loops over the byte lanes (and over the four beat words) with a compare of the lane
index, so every lane is written through a constant part-select. Yosys writes no negative start for the
new module (``read_slang``, ``proc``, ``write_verilog``: no select other than reads from a zero-extended
index).

``tests/formal/tok_fmt_equiv.sh`` proves the new module equal to the one of f9a7644 in Yosys: both are
read with ``read_slang``, memories are mapped to registers, and ``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5`` and ``equiv_status -assert`` pair every register and output by name.

::

   Found 1332 $equiv cells in equiv:
   EQUIV PASS lzd_tok_fmt against f9a7644

The same script on a copy that writes the copier's byte one lane too high ends in ``EQUIV FAIL`` with 64
of 1,332 points unproven. The proof compares RTL with RTL. No netlist of the new module was compared.
The window tail's copy queue changed the module on purpose afterwards, so the proof is repeated with
the revised commit named: ``tests/formal/tok_fmt_equiv.sh BUILD f9a7644 c02bb9d``.

Mutant check
------------

With both keep rows removed, ``signoff run signoff/lzd_part.toml --only
lock,design,bench,coverage,mutants -j 4`` (signoff 1.6d, RTL of c02bb9d) passed design, bench (15 of
15) and coverage, and the mutant check drew from the formatter, which it can only do once every run
passes with no mutant on. It took 966 s.

=====================  ======================  ======================
Partition mutants      formatter kept out      formatter in the draw
=====================  ======================  ======================
general (bar 26)       22 of 30                22 of 30
control (bar 14)       13 of 20                11 of 20
drawn in the formatter 0                       11 (5 caught)
=====================  ======================  ======================

The six survivors in the formatter are a constant in the history wait flag, the condition of the
row-register read of a match byte, the beat-full flag, the first prefetch row select, and two in the
tail copier. They call for better tests and are listed in ``signoff/pending``. The top's mutant check
was not run with the formatter in its draw, so its figures (25 of 30, 18 of 20) still stand for the
old draw.
