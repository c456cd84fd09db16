r03: placement at 64 entries and the capture pick
=================================================

The RTL of commit 5fb036e (64 entries, 49,572 cells) was placed with the
flow of commit 1fa459e. The outline grew to a core of 101.682 x 153.630 um at
50.0%, with the keep-out at x 60.497 to 74.497 and y 78.685 to 92.685.

After repair and legalization the worst slack at SS was −0.084 ns (TNS
−0.460 ns), against the bound of −0.056 ns. The seven failing endpoints all
started at ``u_station.valid_q[1]`` and ended at
``u_capture.capture_stage_q``::

    u_station.valid_q[1]/QN (SDFHx1_ASAP7_75t_R)      72 ps
    rebuffer6636/Y (BUFx2)                            130 ps
    _051012_/Y (OR5x1)                                244 ps
    _059336_/Y (OR2x2)                                313 ps
    ...                                               (prefix over 128 sources)
    u_capture.capture_stage_q[2]/D                    slack -84 ps

The capture pick found the first candidate by a prefix over all 128
sources, and then reduced the pick with each source's producer bits by a
second 128-input OR to register the window stage of the capture. The
second reduction is not needed at the pick: the captured source's producer
stays in the station's registers until the write. The RTL now registers only
the pick and its urgency class, and decodes the window stage in the write
cycle from the captured source's producer. The hold's test for two or more
urgent candidates became a tree of (any, two) pairs instead of a second
prefix and reduction.

.. list-table::
   :header-rows: 1

   * - figure
     - before (5fb036e)
     - after (90d0faa)
   * - cells after synthesis
     - 49,572
     - 45,126
   * - cells after placement
     - 55,109
     - 49,816
   * - WNS at SS after legalization
     - −0.084 ns
     - +0.017 ns
   * - TNS at SS
     - −0.460 ns
     - 0
   * - SLVT share
     - 8.1%
     - 8.5%
   * - slice registers beyond 2 um
     - 0 of 1,312
     - 0 of 1,312

The worst path after the change is the wakeup and select loop, from a delay
line register through the tag compare and the age matrix to a multiply
grant register (+0.017 ns). The bench passed all fifteen runs on the new RTL.
The figures are from placement with ideal clocks; hold was not repaired.
