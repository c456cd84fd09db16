r15: the counters saturate, as an ECO on release 1.1's layout
==============================================================

Release 1.2 stops the seven counters at 0xFFFF_FFFF. The RTL change is one
term in the pending count of each counter: no count is made pending once the
counter and its pending count read all ones (``eco/rtl.patch``). It was made
on release 1.1's routed layout, read from its final DEF (md5 4d07414f…), in
the folder ``build/eco``, with every released cell locked. The frozen flow
still rebuilds release 1.1 byte for byte (synthesized netlist 7c24f710…,
final DEF 4d07414f…).

Bench
-----

The testbench patch adds the saturation tests at the end of ``test=axi``, so
the twelve runs stay as they were, and the model patch stops its counters at
all ones. With both patches on release 1.1's RTL, ``test=axi`` fails and the
other eleven runs pass::

    FAIL  bench        14 of 15 items passed, 38 s
            fail run/test=axi: BENCH FAIL: outputs differ from the model (cycle 2554), after:
            mismatch at cycle 2554: s_axi_rdata is ...00000004, model ...ffffffff

With the model comparison let through (``+keep_going``), and with the
testbench patch alone on release 1.1's model and RTL, the direct check
fails on the first read at the limit::

    BENCH FAIL: CYCLES written ffffffff read 00000004, expected ffffffff (cycle 2555)

On the patched copy every run passes (``--only lock,design,bench``: 15 of 15
bench items, ``test=axi`` at 11,717 cycles against 2,548 before). Coverage
is 100% of lines (524) and branches (226), and the mutants pass with 30 of
30 and 19 of 20 in control. The one survivor is control mutant 98 of
release 1.1, under the same number. The draw has one mutant in
``fprs_regs``, which is caught. A draw with ``--seed 2`` caught its four
``fprs_regs`` mutants and left survivors 5, 19 and 106, none in the
counters. Fifteen changes of the limit logic made by hand (a limit at
0xFFFF_FFFE, the pending count left out or inverted, no limit on each
counter in turn, the read path limited alone, one bit of the compare left
out in four places) each failed ``test=axi`` on a direct check. These runs
are not kept as faults, except release 1.1's RTL, which is fault
``release_1_1_counters`` of the ECO's configuration.

Changed registers
-----------------

Synthesis of the patched copy with the frozen script gave 44,674 cells
(45,357 for release 1.1). The netlists differ far beyond the change: the
gate names are all new, and the counters are mapped without the enable that
the frozen synthesis found, so their registers end in ``$_DFF_P_`` instead
of ``$_DFFE_PP_``. Registers are therefore paired without that suffix. The
equivalence tool between the two netlists, register by register with its
limit on reported differences at 1000, found exactly seven::

    Found difference for PO: u_regs.count_pending_q[0]:data ... [6]:data
    Verdict: NOT-EQUIVALENT (exit 1)

Derivation and trials
---------------------

The fan-in cones of the seven data pins in the patched netlist hold 5,290
cells. A net of a cone is taken from the layout where a layout net has the
same function (equal signatures over 16,384 random patterns with biases per
bus, and the same registers and ports under it), and only the cells above
such nets are new. The final proof, not the matching, decides.

.. list-table::
   :header-rows: 1

   * - trial
     - derivation
     - cells added
     - cells removed
     - setup, layout's extraction, before repair
   * - r15a
     - the patched cones, on the layout's nets where found
     - 123
     - 10
     - −35.6 ps
   * - r15b
     - the old data net kept, gated by the cheapest net of the new cone that makes up the difference
     - 91
     - 0
     - +37.2 ps
   * - r15
     - r15b, and one repair round of the new cells only
     - 94
     - 0
     - +60.2 ps after repair

In r15a the event logic of the grants was rebuilt: the patched synthesis
had merged the grant into the new compare, and the path from
``u_wakeup.line_tag_q[60]`` reached ``count_pending_q[2]`` through six new
gates, 35.6 ps late. Where the new function only removes cases of the old
one, it is the old data net AND a net of the new cone, so r15b keeps the old
data net, which the layout has already timed, and puts one AND2 in front of
each register. The rest is the all-ones detection of the counter, twelve
cells on the counter's inverted outputs. Against the whole cones, that is 91
cells instead of 5,290.

In r15b the worst path became the counter read path, from
``u_regs.counter_q[6][0]`` through the increment and the read multiplexer to
``rsp_rdata_q[30]``, at +37.2 ps: bit 0's output, which starts the carry,
took two more loads. The repair may size and buffer only the ECO's cells and
the nets that they joined. It put two buffers between counter bits 0 of
counters 0 and 6 and the new gates, swapped the flavour of 13 new cells and
added one hold buffer, and the layout's own figures came back to those of
release 1.1 (setup +60.2 ps, hold +26.5 ps at FF).

The stage reported::

    eco: cells added 94, removed 0, resized 0, moved 0
    eco: 0 added cells east of the slice band's first site at x 87.588 um, 0 under the M6 corridor
    cells added 94 / nets new 94 / nets routed again 251    (DEF against the release)

Sign-off counts 345 rerouted nets, the 94 new ones and 251 whose wires the
router changed, neighbours of the touched nets included. The ECO's goals
allow 100 added cells (the 91 derived and up to nine repair cells) and 400
rerouted nets, a sixth above the trial. No cell may move, be removed or be
resized.

A sign-off run of the trial without the function group passed timing,
``frozen`` (6 of 6), placement, DRC, LVS and equivalence with the trial's
figures, and failed ``grid`` and ``ir``: the ECO stage had placed fill
without the rules that tie the cells' supply pins, which it now sets after
reading the DEF (r16 passes both).

Equivalence
-----------

``make eco-equiv`` proves the ECO's final netlist equal to the patched
synthesized netlist with ``scan_en`` at 0, in mode ``replace`` with
registers free, as the frozen design's proof against its RTL runs::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

In mode ``strict`` with registers paired, the same proof ended inconclusive
on a control hazard at ``u_axi_reset_seq.low_history_q``, and so did release
1.1's final netlist against its own synthesized netlist. That mode is not
claimed. Fault ``eco_gate_swapped`` (one new AND2 made an OR2) fails the
proof, and fault ``eco_patch_lost`` (the frozen netlist in place of the
patched one) fails the search for changed registers.

Hand-off
--------

Every view was written from the ECO's layout, and the view check passed its
29 items against the ECO's own timing run. The keep-out report, library
list, SRAM view, slice script and report and the chain list are those of
release 1.1 byte for byte. The LEF has the same content, with the supply
pins first. The port timing of the routed block moved by at most 2 ps but
at ``disp_valid``, whose worst path now passes a new AND2 in front of
``count_pending_q[6]`` (slack at SS in the block 199.2 ps, 228.5 ps before),
and at ``scan_out[9]``, whose last flip-flop is a counter bit (up to 6 ps).

Not checked
-----------

- Saturation with counting disabled, and in the sequencer's stop and quiet
  states, where ``CYCLES`` and ``DISPATCH_STALLS`` also count, is not tested.
- The exact values of the saturation tests rest on the fixed gaps between
  back-to-back transfers, which the testbench measures twice and fails on if
  they differ.
- The signature matching can take a net of equal function on every pattern
  but not on every input. The proof of the final netlist covers this.
