r09: synthesis and placement repeat exactly
===========================================

Run r01 recorded two figures for 64 entries, 45,347 cells from a run made
side by side with the 56-entry run on a busy machine, and 49,572 cells from
a run made alone. The difference was not explained, and a netlist that
changes between rebuilds of one RTL could not be signed off.

The two runs did not read the same RTL. Both netlists of r01 were kept, and
the first stage that synthesis writes (the design as read) differs between
them only in the terms below. The 45,347-cell run had neither the stop-state
term of the AXI responses nor the WSTRB term of the counter write, which
the RTL of commit 5fb036e holds::

    bvalid_q <= bvalid_next && !axi_stop;
    rvalid_q <= rvalid_next && !axi_stop;
    assign counter_write[k] = perform_write && select_counter && counter_index == 3'(k) && |req_wstrb;

No commit holds that RTL, so it was built from an uncommitted tree. Sources
rebuilt from commits 149c0b9 and 5fb036e, with and without these terms,
gave back every netlist of r01 at 56 and 64 entries byte for byte, on an
idle machine at 8 threads (the copy of the script that r01 used sets 4).
The one-term WSTRB fix alone moved the 64-entry build from 45,758 to 49,572
cells. Synthesis trades the time that a clock leaves over for area (the
49,572-cell build meets 1.111 ns with 1 ps to spare by its layout estimate,
the 45,347-cell build with 13 ps), so a small edit of the text can move the
cell count by several percent. A cell count therefore belongs to a
commit only if it was built from that commit.

On the sources of commit a49567f, synthesis was then run from an empty
folder for each run, under load, with a second synthesis beside it, on two
cores, at 1, 4 and 8 threads, with the files in reversed order and by
absolute paths. All runs wrote the same netlist, cell report and results
(the CPU time and memory lines aside). No setting of the synthesis script
depends on time or load, the script sets no seed, and it was left
unchanged. The netlist is also the one that the r08 sign-off read
(SHA-256 884b7693...). Its figure of 45,245 cells counts standard cells
only, so it is the 45,251 of synthesis without the six payload SRAMs.

.. list-table::
   :header-rows: 1

   * - folder (build/synthrep/)
     - RTL
     - load
     - threads
     - cells
     - netlist md5
   * - h1
     - a49567f
     - idle
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h2
     - a49567f
     - idle
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h3_load24
     - a49567f
     - 24 busy processes on 15 cores
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h4_pair, h5_pair
     - a49567f
     - the two side by side
     - 8 each
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h6_2cpu
     - a49567f
     - held to 2 cores
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h7_t1
     - a49567f
     - idle
     - 1
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h8_t4
     - a49567f
     - idle
     - 4
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h9_order
     - a49567f, files reversed
     - idle
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - h10_abs
     - a49567f, absolute paths
     - idle
     - 8
     - 45,251
     - e9bab456face053ca059860eb8269876
   * - p64_v0
     - 149c0b9 without the stop-state term
     - idle
     - 8
     - 45,347
     - 08450420eaf8a4ba7ccb55b90072090a
   * - old64_149c0b9
     - 149c0b9
     - idle
     - 8
     - 45,758
     - 800b2ed85cabf40be5ec1eded7bf966a
   * - p64_5fb036e
     - 5fb036e
     - idle
     - 8
     - 49,572
     - ba24cf7bcf6d6a6e53c31dc81c097388
   * - p56_v0
     - as p64_v0, 56 entries
     - idle
     - 8
     - 41,244
     - 2ee0a520b1331393550574a7323c7db0
   * - p56_5fb036e
     - 5fb036e, 56 entries
     - idle
     - 8
     - 40,535
     - 5c98b4fd4d7530014d460431e84013c0

The netlists of p64_v0, p64_5fb036e, p56_v0 and p56_5fb036e have the md5
sums of the r01 runs of 45,347, 49,572, 41,244 and 40,535 cells. A run took
5.4 s of wall time alone, 14.0 s under the load and 8.6 s on one thread.

Placement was run twice from the netlist of h1, once from that of h2 under
the same load of 24 processes, and once at 4 threads instead of 8, each in
an empty build folder with the flow files of commit a49567f. All four wrote
the same placed DEF and netlist, which are also those of the r08 build.
The flow sets no placement seed and no deadline.

.. list-table::
   :header-rows: 1

   * - folder (build/synthrep/)
     - netlist
     - load
     - threads
     - place.def md5
     - place.v md5
   * - layA
     - h1
     - idle
     - 8
     - ae2e8b53fa255dc6cd870a47709fa9b5
     - 75c5cca01b9616d4be9b21821da993c2
   * - layB
     - h1
     - idle
     - 8
     - ae2e8b53fa255dc6cd870a47709fa9b5
     - 75c5cca01b9616d4be9b21821da993c2
   * - layC
     - h2
     - 24 busy processes
     - 8
     - ae2e8b53fa255dc6cd870a47709fa9b5
     - 75c5cca01b9616d4be9b21821da993c2
   * - layD
     - h1
     - idle
     - 4
     - ae2e8b53fa255dc6cd870a47709fa9b5
     - 75c5cca01b9616d4be9b21821da993c2

Placement reported 50,832 cells and +0.023 ns after legalization in each
run. The stages after placement (clock tree, routing, repairs and the final
database) were not repeated here.
