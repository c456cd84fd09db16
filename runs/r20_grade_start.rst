r20: release 1.2 timed at 1.0 GHz, by path class
=================================================

Before any work on the 1.0 GHz grade, release 1.2's routed layout (the ECO's
final database and its extracted parasitics) was timed under the grade's
functional constraints: ``clk`` at 1.000 ns, ``axi_clk`` at 2.000 ns, and the
port budgets, uncertainty and derates of release 1.2 unchanged. The script,
``grade/path_classes.tcl`` (``make grade-start-classes``), times every
endpoint at the slow corner and sorts each by the start and end points of its
worst path. A path is put in the first class whose pattern it matches, in
the order of the table. Commit c464fd6, on the layout with DEF md5
dec610c3…::

    16697 endpoints timed at the slow corner, 603 under 0.0 ps, worst -50.8 ps, total negative -14990.7 ps

.. list-table::
   :header-rows: 1

   * - class
     - start and end
     - timed
     - failing
     - worst (ps)
     - sum of failing (ps)
   * - ports
     - a port at either end
     - 1,007
     - 0
     - +39.8
     - 0
   * - AXI
     - ``axi_clk`` at either end
     - 505
     - 0
     - +55.2
     - 0
   * - SRAM enables and write data
     - ending at an SRAM pin
     - 580
     - 166
     - −49.0
     - −3,581
   * - payload read to the bypass stage
     - starting at an SRAM
     - 0
     - 0
     - n/a
     - n/a
   * - counter read
     - ``u_regs.counter_q`` to ``rsp_rdata_q``
     - 292
     - 12
     - −50.3
     - −335
   * - result to operand
     - ``u_bypass`` to its operand registers
     - 326
     - 0
     - +758.4
     - 0
   * - dispatch to ready
     - ``u_dispatch`` to ``u_station.ready_q``
     - 119
     - 94
     - −50.8
     - −2,570
   * - dispatch to capture
     - ``u_dispatch`` to ``u_capture``
     - 124
     - 95
     - −46.8
     - −2,217
   * - wakeup and select
     - station, wakeup, select or issue at either end
     - 10,648
     - 225
     - −47.1
     - −6,002
   * - other
     - the rest (allocation in ``u_dispatch``, capture hold)
     - 3,096
     - 11
     - −41.1
     - −286

Hold at the fast corner is unchanged at +26.5 ps. No SRAM output starts an
endpoint's worst path. The operand registers' worst paths at their data pins come
from the issue pipeline's pick and the capture hold (+285 ps from
``u_issue_add.stage3_pick_q[7]`` to ``u_bypass.add_opnd1_q[16]``), so those
endpoints fall in the wakeup and select and other classes, and the
result-to-operand class holds only paths into the operand registers' scan
inputs. The result-to-operand paths themselves, which the slice check times,
have +0.689 ns at 1.111 ns (r16).

Every failing class misses by 41 to 51 ps, which is the 111 ps taken from
the period less the margin of about 60 ps that release 1.2's repair left.
No class misses by much more than 5% of the period. The layout is 88% RVT,
although synthesis maps only to LVT and SLVT, because the layout's repair
moves each cell with room to RVT. The plan that followed:

- no RTL change, because no class is out of reach of Vt and sizing;
- synthesis at 1.0 ns with LVT as the base flavour and SLVT where a path
  needs it, as for release 1.1, and the layout scripts unchanged, so that
  the repair puts SLVT on the failing classes above and moves cells to RVT
  only where a path has room beyond the 60 ps setup margin;
- the floorplan unchanged: no class is a wire problem, since the worst paths
  lie within the station and select region.
