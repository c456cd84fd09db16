Release 1.2 power by register bank
==================================

Release 1.2 clocks all 7,833 of its registers in every cycle, and sign-off's
workload power at TT in run r22 is 26.867 mW. ``make power-table`` splits
that figure by register bank from the files of that run, with
``POWER_SIGNOFF_DIR`` set to its sign-off folder of ``fprs_eco``: the
per-instance power (``power/instances.tsv``), the workload activity of every
pin (``activity/activity.tcl``) and the routed netlist of release 1.2
(``build/eco/final.v``). ``lp/power_banks.py`` writes
``runs/power_release_1_2.tsv`` and ``runs/power_release_1_2_groups.tsv``, and
the banks with the clock tree, the combinational logic and the SRAMs add up to
26.868 mW.

Method
------

A register's load share is the share of cycles in which it takes a new value.
The logic in front of its D pin is followed for four gate levels, through
buffers and inverters, and each net is worked out as the stored value, its
inverse, or a constant with its static probability from the workload. Side
inputs are taken as independent. The register holds in the cycles in which D
follows the stored value, and it loads in all others. A register with no such
path loads in every cycle. The gates of that path whose only load is the
register are its feedback gates, which gating removes.

A register whose clock stops saves its clock's share of internal power and
the switching of its clock pin:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - idle internal power, ``SDFHx1_ASAP7_75t_R``
     - 1.087 uW
     - median of the 3,915 such registers whose D and QN never toggle
   * - clock pin of a register
     - 0.48 to 0.49 fF, 0.21 uW
     - TT Liberty, at 0.7 V and 900 MHz
   * - clock pin of ``ICGx2_ASAP7_75t_L``
     - 2.27 fF, 1.00 uW
     - TT Liberty
   * - internal power of the gate
     - 0.39 uW closed, 1.18 uW open half the time, 1.22 uW always open
     - TT Liberty at 30 ps clock slew

The gate model gives 1.38 uW for the AXI clock gate with its enable high half
the time, against sign-off's 1.32 uW for that instance. A group opens in any
cycle in which one of its words loads, so its share is that of its busiest
word, or the union of its words' shares. An age-matrix bit needs its clock
when either of its two entries is allocated, and one entry is allocated at a
time, so a row block of B columns opens in the sum of the allocation shares of
its row and its B columns, read from the station tags. Leaf wires and tree
buffers are left out on both sides of the balance.

Table
-----

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - register power (mW)
     - feedback gates (mW)
     - load share
     - registers a gate must cover
     - best grouping
     - saving (mW)
   * - station tags and destinations
     - 1,408
     - 1.494
     - 0.004
     - 0.018
     - 1.1
     - 32 bits, 44 gates
     - 1.620
   * - station timers and producers
     - 640
     - 0.699
     - 0.009
     - 0.275
     - 2.0
     - 32 bits, 20 gates
     - 0.229
   * - age matrix
     - 2,016
     - 2.188
     - 0.003
     - 0.024
     - 1.1
     - row blocks of 16, 156 gates
     - 2.206
   * - payload and operand words
     - 656
     - 0.883
     - 0.057
     - 0.509
     - 2.9
     - 82-bit word, 8 gates
     - 0.455
   * - history words
     - 492
     - 0.899
     - 0.064
     - 0.98 as built, 0.319 on the valid bit
     - 1.9
     - 82-bit word, 6 gates
     - 0.505
   * - result and load input words
     - 267
     - 0.435
     - 0.027
     - 0.978
     - 17.2
     - 82 bits, 4 gates
     - 0.021
   * - counters
     - 224
     - 0.249
     - 0.009
     - 0.181
     - 1.6
     - 8 bits, 28 gates
     - 0.175
   * - station state and flags
     - 704
     - 0.769
     - 0.007
     - 0.461
     - 3.0
     - 16 bits, 44 gates
     - 0.295
   * - dispatch and capture words
     - 615
     - 0.937
     - 0.079
     - 0.952
     - 11.8
     - 128 bits, 5 gates
     - 0.068
   * - other registers
     - 811
     - 0.965
     - 0.049
     - 0.764
     - 6.1
     - 12-bit words, 55 gates
     - 0.063
   * - clock tree (207 buffers)
     -
     - 3.748
     -
     -
     -
     -
     -
   * - combinational logic
     -
     - 3.933
     -
     -
     -
     -
     -
   * - six SRAMs, 1.5 mW each added
     -
     - 9.356
     -
     -
     -
     -
     -

Register power is internal, switching and leakage together. Internal power is
almost all of it: 8.98 of the registers' 9.52 mW, and leakage is below 0.01 mW
in every bank. The feedback gates come to 0.31 mW in all, because they switch
only when their registers load. "Registers a gate must cover" is the break-even
size at the bank's mean load share.

Decisions
---------

The age matrix and the station tags carry the saving. Both load in about 2% of
cycles, so a gate pays for itself from two registers on. The age matrix saves
1.00 mW in blocks of 2 columns, 2.06 mW in blocks of 8 and 2.21 mW in blocks
of 16, and falls back to 2.19 and 1.99 mW at 32 and 64, so its row blocks are
16 columns wide. Synthesis can't find these groups, because every bit has an
enable of its own, so they need the RTL grouping. The station tags save
1.52 mW with one gate for each 7-bit source tag and 1.62 mW with groups of
about 32 bits, the tags and destination of one entry behind one gate.

The payload and operand words and the history words each pay with one gate
per 82-bit word (0.46 and 0.51 mW), and lose with gates of one or two bits. A history word
gated on its present enable, which is the pipe hold, is open in 98% of cycles
and saves nothing, so it pays only when it loads on its valid bit, which is
set in 32% of cycles. Timers and producers (0.23 mW in groups of 32), the
station state (0.30 mW in groups of 16) and the counters (0.18 mW in groups of
8) pay only in groups of several words, because each word loads in a fifth to
a half of cycles.

The result and load input words load in 97.8% of cycles, because their only
hold is the pipe hold. A gate must cover 17 of them to pay, and four gates
over the 267 bits save 0.02 mW, which is within the model's error. An enable
from the valid pins would gate them more often, but it would put logic between
each input and its port register and arrive after the clock has left the gate,
so they stay ungated. The dispatch, capture and remaining registers load in
76% to 95% of cycles and save under 0.07 mW each.

The best grouping of every bank saves 5.6 mW, which puts release 1.2's
26.87 mW at about 21.3 mW before the tree's own change. The station state,
the dispatch and capture words and the other registers hold 2,130 registers
and 2.67 mW between them, so they are worth a gate only where they share a
word enable.

Not checked
-----------

The load shares assume that the inputs of each cone are independent, and
the cone stops after four gate levels. The gate's internal power is taken at
a clock slew of 30 ps, and the gated nets' wires and the tree buffers that a
gate replaces are not costed.
