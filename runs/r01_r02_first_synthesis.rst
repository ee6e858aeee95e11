r01 and r02: first synthesis and the lane count
===============================================

The whole RTL was synthesized by ``make synth`` (flow/synth.tcl: Booth
multipliers, Kogge-Stone adders, ABC's delay mapping at SS with LVT cells, flops
mapped to DFFHQNx1). Each unit keeps its hierarchy through mapping so that it can
be counted, and the netlist is flattened afterwards. r01 ran at LANES = 2 on the
RTL of commit c8668ae, r02 at LANES = 1 on the RTL of commit 485f110. Counts are
from build/flow/reports/1_synth_units.rpt and include the buffers that ABC adds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - r01 cells (2 lanes)
     - r02 cells (1 lane)
     - r02 flops
   * - ingest
     - 3,500
     - 3,392
     - 3,766
     - 978
   * - pose_table
     - 5,000
     - 18,593
     - 17,555
     - 2,166
   * - band_scheduler
     - 5,500
     - 21,023
     - 18,403
     - 1,638
   * - mesh_store
     - 1,000
     - 3,418
     - 3,371
     - 691
   * - tap_fetch
     - 10,000
     - 33,106
     - 23,320
     - 3,923
   * - warp_lane (each)
     - 11,000
     - 22,164 and 22,619
     - 22,884
     - 997
   * - display_out
     - 3,000
     - 4,507
     - 4,577
     - 1,665
   * - register_file and ahb_slave
     - 3,000
     - 5,424
     - 5,473
     - 732
   * - top (ring port multiplexers, SRAM output registers)
     -
     - 7,318
     - 7,320
     - 1,309
   * - total
     - 52,000 placed
     - 141,586
     - 106,669
     - 14,099

The specification sets LANES from the first synthesis to come nearest the planned
52,000 placed cells. One lane comes nearer (106,669 against 141,586), so LANES is 1
from commit 485f110 on. A band then takes 8,192 cycles (9.1 us) of its 21.7 us
interval, and the lead registers' reset values were raised to 16,000, 10,000 and
8,600 cycles so that a band started at its latest start still leaves before its
deadline.

The design is about twice the planned size even at one lane, and the lanes are
22% of it rather than the planned 40%. The control units are the largest misses:
pose_table holds eight 176-bit entries with eight stamp comparators, the shared
divider and multiplier, and band_scheduler has sixteen release comparators, the
pairwise deadline order and the row-range multiplier. tap_fetch holds twelve
three-word windows (2,304 flops) with their load and select multiplexers. The
planned size is therefore corrected to the synthesized figure, and the design is
neither padded nor cut. Standard-cell area is 14,000 um2 with flops at SDFHx1
area, against the plan's 8,200 um2, which sets the outline (r03).

Two RTL rewrites landed with r02 without changing behaviour: the mesh store's
written mask clears at the swap rather than at the commit (the bench's frame run
had caught STATUS.MESH_COMPLETE reading 0 while a commit was pending), and the
pose table writes the extrapolated coefficient through an explicit loop over its
six slots. The indexed part-select that it replaced simulated wrongly after the
mutants check's own front end had rewritten it (Verilator read the negative start
index that the rewrite produced), while synthesis read it correctly.
