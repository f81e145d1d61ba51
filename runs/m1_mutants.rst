=========================
m1: mutants of both levels
=========================

Sign-off's mutants check puts 30 mutants over all modules and 20 more in control logic into the RTL, and the testbench must catch 85% and 70% of them.
Both levels passed from the first run, but with survivors, and each survivor was worked through against the specification.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``bastia_attn``, first run
     - 27 of 30
     - 16 of 20
     - 1, 7, 29, 93, 94, 97, 98
   * - ``bastia_attn``, with the corner cases
     - 29 of 30
     - 16 of 20
     - 29, 93, 94, 97, 98
   * - ``attn_tile``
     - 30 of 30
     - 17 of 20
     - 92, 98, 99

Two survivors changed results and got new cases, written to ``tests/cases/corners.memh`` by ``model/gen_cases.py``:

- 1 (``attn_row_unit.sv``, one bit of a group maximum stuck at 0 in the row maximum compare): four blocks whose predicted scores climb by 1 or 2 from read to read, so every compare group leads a later one with both signs, at margin 0 with one mark a query. The mutant now fails in lane 27.
- 7 (``attn_pair_packer.sv``, one remembered column of a bin forgotten): two blocks in which a bin takes a sub-row with a column, then one without it, and the next sub-row that marks the column can be kept out only by the remembered column. The mutant now fails in lane 17.

Both new cases were seen to fail on copies of the RTL with the fault built in, outside ``rtl/``.

The other survivors were built into copies of the RTL in the same way, and all 11 testbench runs gave port traces equal to the unmutated design's, except for 93.
The reasons, which are ours and not a proof:

- top 29 and tile 98 (a result or product load enable stuck at 1): the registers they enable reload every cycle, but the top reads the lanes only at its own mask, sum and weight-sum beat times, when the values are the same;
- tile 92 and 99 (the tile's busy flag or clock enable stuck at 1): the tile clock runs more, and every register under it has an enable of its own or holds its value when idle;
- top 94 (block parameters loaded on every predict beat rather than the first): the tile's margin and shift inputs change only at a new block's first beat and hold until the next block;
- top 97 and 98 (reset value 1 of two weight-sum enables): one extra load after reset, of registers that reload inside every pass before the lane shows them.

Survivor 93 (the restart wait compare inverted) sends the abort beat after a core reset about 7 cycles early, while ``op_seg`` still shows 3 for about 12 cycles.
The interface asks for at least 8 cycles, so no test written from it can fail this mutant, and it stays a survivor.

The runs are 34,008 cycles in all, 10% fewer than before the corner cases, and took 32.5 to 39.7 s under the machine's load, against the 40 s of the testbench limit.
