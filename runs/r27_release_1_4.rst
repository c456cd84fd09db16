r27: release 1.4
================

``make signoff`` ran on a clean clone of commit 31d6619 with an empty build
folder, and ended with status 0 after 5,924 s (99 minutes). It built and
signed off release 1.1, the ECO of release 1.2, the 1.0 GHz grade and the
clock-gated derivative, with every project check and the four hand-off
checks passing::

    SIGNOFF PASS fprs: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fprs_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels

Each record check passed 17 of 17 items against ``runs/signoff.csv``, the
derivative's against the rows that run r26 wrote. Then
``signoff run signoff/fprs_lp.toml --release`` gave ``SIGNOFF PASS fprs_lp: 32 passed; not applicable: antenna, levels`` on the same build.

The releases came out byte for byte as in run r22, and the derivative as in
run r26:

.. list-table::
   :header-rows: 1

   * - design
     - synthesized netlist
     - final DEF
     - final netlist
   * - release 1.1
     - 7c24f710…
     - 4d07414f…
     - 918ea7f3…
   * - release 1.2
     - 13ccdb3a…
     - dec610c3…
     - edac849b…
   * - release 1.3
     - d08920cc…
     - 471531f9…
     - 6036836e…
   * - release 1.4
     - 3c4f85d5…
     - 17863c10…
     - d1f40d6b…

The derivative's GDS is not listed, because the merge writes the time of
the run into it. Its content follows the final DEF.

CI (``.ci/run``) passed 27 of 27 steps on a clean clone of the same commit
with an empty HOME in 16 minutes 50 s, beside this build. The derivative's
eight steps took 282 s. A clean clone of commit 950b22e, which changes
documents only, passed the same 27 steps in 16 minutes 56 s with nothing
else running. An earlier clone, of commit 7a0c87e, passed them in 18 minutes
beside a sign-off run of the derivative.
