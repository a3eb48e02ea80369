r01: first synthesis
====================

The first synthesis of the full design ran at 8 lanes with the slow-corner
Liberty, LEF wire models and the layout flow's view of the constraints. It
gave 132,272 cells and 11,775 registers. A lane was about 9,300 cells and
everything else 57,800 (back end 37,575, intake 5,982, bank read 3,601).

Two findings decided the next steps. First, 132,272 cells at synthesis would
place at about 155,000, far above the 112,000 of the requirements, so the lane
count had to come down. Second, the synthesis note on clock gating counted
81 clock gates for 404 bits, 115 of which kept a multiplexer, and 3,101 bits
left ungated for a late or untimed enable (the note is in
``tools/r01_synthesis_excerpt.txt``).

Relaxing the period to 9.5 ns, replacing the crossing bounds by clock groups
and dropping the mean-arrival reference changed nothing. The cause was the
test bypass in every reset synchroniser, which puts a reset port and
``test_mode`` on almost every clear. Synthesis keeps gating off for a register
whose clear is untimed or under an exception. The synthesis run now times
those four pins on ``core_clk`` in place of the reset bound (commit c78fdec).

.. list-table::
   :header-rows: 1

   * - Netlist (4 lanes)
     - Clock gates
     - Gated bits
     - Cells
   * - before
     - 58
     - 289
     - 103,109
   * - after
     - 1,904
     - 9,348
     - 85,149

Still ungated are the FIFO storage (1,156 bits on ``adc_clk``), the queue
pointers (8 bits each), the bank multiplexer selects (5) and the bank writer's
state and mark (4 each). Synthesis reports that it can take no enable from
them, and the cause was not found.
