FPRS specification
==================

FPRS is the x87 floating-point scheduler and bypass block of one server
core. It holds renamed x87 micro-ops until their sources are ready, issues up
to one micro-op per cycle to each of two execution pipes (add and multiply),
and delivers each issued micro-op's two operands at the pipe's operand port,
taken from the payload memory or forwarded from recent results. It does not
compute or round a value. It is one hard macro in ASAP7, placed once in each
of the chip's 64 cores, and it closes at 900 MHz at the slow corner (SS,
0.63 V, 100 C). A second speed grade of the same function closes at 1.0 GHz
(Speed grades).

The design is one level, ``fprs``. About 50,000 cells and six SRAMs do not
call for partitions, and the two one-cycle loops (wakeup and select, result to
operand) must not cross a partition boundary.

Ports, operand format, operand classes and registers are listed in the
interface description. This document defines the behaviour behind them, cycle
by cycle, and is the reference for the model and the testbench.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - dispatch and allocation
     - dispatch register, insertion check, free-entry pick, entry write, payload write
   * - reservation station
     - ``ENTRIES`` entries; for each source its tag, producer, timer and state; wakeup compare against three broadcasts a cycle
   * - select
     - age matrix, oldest-ready grant for each pipe
   * - wakeup timing
     - delay line for each pipe, load wakeup register, broadcast history
   * - payload
     - six 64-word by 64-bit two-port SRAMs with bit write mask, two copies of three
   * - bypass
     - result input registers, three-deep history for each pipe, load register, crossbar into four operand ports, class logic, operand output registers
   * - capture and hold
     - picks one late source a cycle and writes its operand into the payload; decides the hold
   * - control port
     - AXI4-Lite slave, configuration registers, event counters
   * - clock and reset
     - AXI clock gate, reset synchronizers, reset sequencers

``ENTRIES`` is a parameter of the top level. It was set after the first
synthesis (see `Sizes and margins`_). Peak throughput does not depend on it.

Cycles and the hold
-------------------

All registers of the core domain are clocked by ``clk``. A cycle is one
period of ``clk``. The hold is a single signal, driven out as ``pipe_hold``
and ``ld_hold`` from two registers that always hold the same value. A cycle in
which the hold is high is a held cycle. All other cycles are unheld.

In a held cycle the following stand still, that is, keep their value at the
end of the cycle: every source state and timer (but for the source
captured in that cycle), the age matrix, the select and grant registers, the
payload data registers and operand output registers, the delay lines and
broadcast history, the result input registers, the history, the load wakeup
register, the load register, the dispatch register and ``disp_ready`` (which
is low). The add and multiply pipes and the load unit stand still in the same
cycle, because they see the hold at their ports. What changes in a held
cycle is the capture unit (one capture write and the next pick), the
payload read address (see `Issue pipeline`_), the configuration and
counters, and the control port.

Wherever this document counts cycles between two events in the issue path,
it counts unheld cycles only. A held cycle is invisible to all timing
relations of the pipeline.

Micro-op flow
-------------

Cycle names are relative to the grant, S, and count unheld cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - S
     - broadcasts compared in every entry, grantable sources formed, age-matrix grant for each pipe, grant registered
   * - S+1
     - payload read address from the grant register, macro read at the end of the cycle
   * - S+2
     - read data crosses to the bypass band, payload data register loaded; the entry is released at the end of the cycle
   * - S+3
     - crossbar picks each operand, class formed, operand output register loaded
   * - S+4
     - micro-op, operands and classes at the operand port

A pipe takes the micro-op at the end of S+4 and presents its result on its
result port L unheld cycles later, in S+4+L, where L is that pipe's latency
(2 to 8). The result input register holds it in S+5+L (age 0), and the history
holds it at ages 1, 2 and 3 in the next three unheld cycles. The value is in
the window in those four cycles.

A granted micro-op that writes a destination (``dst_valid``) broadcasts its
destination tag in cycle S+L+2. A dependent granted in the broadcast cycle B
reaches S+3 in B+3 and meets the value at age 0. One granted in B+k meets it
at age k, for k up to 3. A granted micro-op without a destination broadcasts
nothing.

A load is announced on ``ld_wake_valid`` and ``ld_wake_tag`` in cycle A and
its data is presented on ``ld_valid``, ``ld_tag`` and ``ld_data`` in A+3. The
load wakeup register broadcasts the tag in B = A+1 and the load register holds
the data in A+4 = B+3, which is the whole window of the load value. A
dependent granted in B meets it, and no later grant can.

The age of a broadcast, written τ, is the number of unheld cycles since it
(τ = 0 in B). A pipe value is in the window for τ = 3 to 6 (age τ−3), and a
load value for τ = 3.

Broadcasts
----------

Each unheld cycle carries up to three broadcasts, each a valid bit and a tag:
the add delay line's output, the multiply delay line's output, and the load
wakeup register. The grant of a micro-op to pipe p in S places its destination
tag in p's delay line so that it leaves the line as p's broadcast in S+L+2,
using the latency in effect in S. The load wakeup register is loaded from the
``ld_wake_*`` inputs at the end of every unheld cycle.

The broadcasts of the previous two unheld cycles (τ = 1 and τ = 2) are kept
for each of the three sources, for the insertion check only.

Dispatch
--------

The dispatch register holds at most one micro-op. ``disp_ready`` is a
register, computed in the cycle before the one it applies to. In every cycle
t:

- accept(t) = ``disp_valid`` and ``disp_ready``;
- write(t) = the dispatch register holds a micro-op, and t is unheld, and no
  capture write is made in t, and at least one entry is free in t;
- ``disp_ready`` in t+1 is high when the core domain is running (see
  `Reset`_), t+1 is unheld, and either the dispatch register will be empty in
  t+1 or write(t+1) will be true.

The dispatch register is empty in t+1 unless accept(t), or it held a micro-op
in t and write(t) was false. Because ``disp_ready`` in t+1 depends on
accept(t), ``disp_valid`` reaches the ``disp_ready`` register, and the two
dispatch counters, through one gate. All other dispatch inputs go straight to
a register loaded in every cycle, and the dispatch register in the cycle after
an accept is that port register. An accepted micro-op is loaded into the
dispatch register at the end of t, and a written one is moved into an entry at
the end of t. Both can happen at the same edge. The free entries in t+1 are
those free in t, less the one written in t, plus those released in t (one for
each pipe at most).

Note that a capture write blocks the entry write but not the acceptance of a
micro-op into an empty dispatch register. The hold blocks both.

Rename keeps its side of the port as follows, counting unheld cycles from the
cycle a in which the micro-op is accepted. A source whose pipe result was on
its result port three or more cycles before a, or whose load data was on the
load return port before a, is presented as ready with its value. While
``disp_valid`` is high and ``disp_ready`` low, rename keeps the presented
ready bits and values current under that rule. A physical tag is given to a
new producer no earlier than the cycle after its old producer's result was
presented, and to a load no earlier than five unheld cycles after it, once
the old value has left the window. A load does not pass the dispatch register,
so nothing marks the old value for it. After a core reset, any tag may be given
to a new producer or load from the first cycle of the run state. Any other source may be presented as
not ready, and the insertion check then finds its value.

Insertion check
---------------

In every unheld cycle in which the dispatch register holds a micro-op, each
of its sources that is not ready is compared with the tags of the window and
of the broadcasts.

The window stages are, in priority order: add age 0, 1, 2, 3, multiply age
0, 1, 2, 3, and the load register. A match with a valid window stage loads
that stage's operand into the operand field of the dispatch register and marks
the source ready, at the end of the cycle (or straight into the payload write
if the micro-op is written in the same cycle). The value can then no longer
leave the window before allocation.

The broadcast stages are add τ = 0, 1, 2, multiply τ = 0, 1, 2 and load τ =
0, 1, 2, in that priority order, below every window stage. A match with a
broadcast stage changes nothing in the dispatch register, which compares
again in every cycle that it waits. It only sets the source's state when the
micro-op is written into an entry in that cycle (see `Allocation`_).

Every window and broadcast stage carries an insertion-valid bit beside its
tag. The bit is set when a tag enters the stage chain (a broadcast at τ = 0, a
result or load entering its input register). At the end of every unheld cycle
in which the dispatch register holds a micro-op with a valid destination,
every stage whose tag equals that destination has its bit cleared. Only
stages with the bit set can match. This keeps a dead value whose physical tag
rename has already given to a new producer from being loaded into a consumer
of that new producer. The consumer is accepted after the producer, so it
compares from the producer's second cycle in the dispatch register on, and by
then the old value is marked. The clear compares with the dispatch register,
not the dispatch pins.

The clear covers the add and multiply broadcasts being loaded at that edge,
but not the input registers (add result, multiply result, load return and load
announcement). Under the rename contract no port presents a valid tag equal to
the destination in the dispatch register. The destination was given to its
producer only after the old producer's result had been presented, and no
second producer of it can be in flight. The valid bits of the input registers
therefore have only the hold enable and the quiet-state clear in front of
them, like their tag and data bits. The testbench checks the contract in every
cycle.

Allocation
----------

When write(t) is true, the micro-op in the dispatch register is written into
the lowest-numbered free entry at the end of t. The entry is younger than
every entry already in the station. The payload row of that entry is written
in full, in both copies, with the control fields and both operands (see
`Payload`_). Each source's state in t+1 is:

.. list-table::
   :header-rows: 1

   * - source in t
     - state in t+1
   * - ready, or matched a window stage in t
     - in payload
   * - matched add or multiply broadcast stage at τ = k
     - woken, producer that pipe, timer k+1
   * - matched load broadcast stage at τ = k
     - late, producer load, timer k+1
   * - no match
     - waiting

A micro-op thus never misses a value that arrives while it waits, whatever
held it in the dispatch register.

Source states
-------------

Each source of an entry is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - grantable
   * - waiting
     - the producer has not broadcast
     - only in a cycle in which one of its broadcasts matches the tag
   * - woken
     - a pipe broadcast matched; timer τ from 1 to 3
     - yes
   * - late
     - the grant window passed; timer τ from 4 (pipe) or 1 (load)
     - no, except in the cycle of its capture write
   * - in payload
     - the operand is in the entry's payload row
     - yes

At the end of every unheld cycle, for an entry that is not granted, each
source moves as follows:

- a waiting source matching a pipe broadcast becomes woken with τ = 1, and one
  matching the load broadcast becomes late with τ = 1;
- a woken source with τ = 3 becomes late with τ = 4;
- any other woken or late source adds one to its timer;
- a source captured in that cycle is in payload.

In a held cycle only the captured source changes. Where two broadcasts match
one tag in one cycle, add wins over multiply and multiply over load.

A late source keeps counting. Its value is still in the window while τ is at
most 6 (pipe) or equals 3 (load), and the hold makes sure it is captured by
then.

Select
------

An entry requests pipe p in an unheld cycle t when it is allocated and not
granted, its opcode selects p, no latency change is pending for p, and both
its sources are grantable in t. The age matrix grants the oldest requesting
entry of each pipe. Both pipes can be granted in one cycle. A granted entry
does not request again. It is released at the end of its S+2 and is free from
S+3 on, so a new micro-op never writes a row in the cycle in which that row
is read.

The crossbar source of each operand is fixed at the grant:

.. list-table::
   :header-rows: 1

   * - source in S
     - operand taken in S+3 from
   * - in payload, or captured in S
     - the payload data register
   * - waiting and matching pipe p's broadcast
     - p's age 0
   * - woken by pipe p with timer τ
     - p's age τ
   * - waiting and matching the load broadcast
     - the load register

Capture and hold
----------------

One capture write is made in a cycle at most. It writes one late source's
operand, taken from the window, into that source's significand SRAM and its
18-bit field of the third SRAM, in both copies, under the bit mask. The source
is in payload from the end of that cycle, and is grantable in that cycle
already, because its payload read in S+1 follows the write.

The capture for cycle t+1 and the hold for t+1 are chosen in t, from the
state at the start of t, and registered. A candidate for t+1 is a source that
will be late in t+1 with its value in the window, and that is not captured in
t:

- when t is unheld: station sources late in t with a pipe producer and τ of 4
  or 5, station sources late in t with the load producer and τ = 2, and the
  sources of the micro-op written in t that enter as late with the load
  producer and τ = 3;
- when t is held: station sources late in t with a pipe producer and τ = 6,
  and those with the load producer and τ = 3.

A source woken with τ = 3 in t is never a candidate for t+1, since it can
still be granted in t. Each candidate has its timer τ' for t+1 (τ+1, or τ
when t is held). It is urgent when its value leaves the window at the end of
t+1: a pipe producer with τ' = 6, or the load with τ' = 3.

The capture for t+1 is the first candidate in this order: urgent candidates
first, then pipe candidates with τ' = 5. Within each group the lowest entry
goes first, and source 1 before source 2. The hold in t+1 is high when there
are two or more urgent candidates. A held cycle t was held because two or more
candidates were urgent, and only one of them is captured in t, so an urgent
candidate is always left for t+1, and the other late sources of a held cycle
need not be candidates. A held cycle therefore always makes a capture write,
capture writes go on one a cycle while the hold lasts, and no value leaves the
window with a late source still unwritten.

The capture write's operand comes from pipe p's age τ'−3, or from the load
register.

Issue pipeline
--------------

The grant register of each pipe holds the granted entry in S+1. The payload
read address of that pipe's copy is the entry in S+1, except in a held cycle,
when it is the entry in S+2. The macro output then still holds the S+2
entry's data when the hold ends. The read is enabled in an unheld cycle with
a micro-op in S+1, and in a held cycle with a micro-op in S+2. Otherwise the
SRAM is not read. The payload data registers are loaded in S+2 from the macro
output. In S+3 the crossbar picks each operand as fixed at the
grant, the class logic forms each operand's class from the picked operand,
and the operand output registers are loaded, with the control fields taken
from the payload row.

When no micro-op reaches S+4, ``P_iss_valid`` is low and all other outputs
of the operand port keep the value of the last micro-op presented (zero
after reset).

Payload
-------

Each copy is three SRAMs of 64 words of 64 bits. Copy 0 is read only by the
add pipe and copy 1 only by the multiply pipe. Each write goes to both copies
at the same address, which is the entry number.

.. list-table::
   :header-rows: 1

   * - SRAM
     - bits
     - contents
   * - P0
     - 63:0
     - source 1 operand bits 63:0
   * - P1
     - 63:0
     - source 2 operand bits 63:0
   * - P2
     - 63:56
     - opcode
   * - P2
     - 55
     - destination valid
   * - P2
     - 54:48
     - destination tag
   * - P2
     - 47:46
     - precision control
   * - P2
     - 45:44
     - rounding control
   * - P2
     - 43:36
     - spare, written as zero
   * - P2
     - 35:18
     - source 2 operand bits 81:64
   * - P2
     - 17:0
     - source 1 operand bits 81:64

The SRAM model of the project fails on an enabled read and a write of one
address at the same clock edge. The rules above do not produce one, because a
row being read belongs to a granted entry, which is neither reallocated before
S+3 nor captured.

Configuration changes
---------------------

A write of a pipe's latency register, performed in core cycle w, makes the new
value pending from w+1. While it is pending no micro-op is granted to that
pipe. The new latency takes effect at the end of the first unheld cycle t
after w in which t − g ≥ L+8, where g is the cycle of the last grant to the
pipe and L the latency in effect, counting unheld cycles only. With no grant
since reset the condition holds. Grants to the pipe resume in t+1 with the new
latency, and the pending bit reads 0 from t+1. A write performed in the switch
cycle t itself leaves that switch to the old pending value and makes the new
one pending from t+1. By then every micro-op granted to the pipe has broadcast
and its result has left the window, so neither the delay line nor the result
port can see two latencies at once. A second write while one is pending
replaces the pending value. A value outside 2 to 8 is answered with SLVERR and
changes nothing.

The latency in effect is driven to each pipe on ``P_iss_latency``, from a
register loaded at the end of t. The pipe presents each result at the latency
on that port in the cycle in which it takes the micro-op. The value changes
only while the pipe is empty or at a core reset. The status register tells software when a
change is pending.

Control port
------------

The AXI4-Lite slave runs on ``axi_clk``. The registers and counters it reaches
are in the core domain. The slave handles one request at a time and answers
every request a fixed time after it is issued. Cycles in this section are
``axi_clk`` cycles.

- ``awready``, ``wready`` and ``arready`` are registers. Each is high when its
  holding register is empty and neither domain is stopping or in reset (see
  `Reset`_). A handshake loads the holding register.
- A request is issued in cycle n when no request is in flight, no response is
  waiting, and both domains are running. A write is issued when both the write
  address and the write data are held. Otherwise a read is issued when the
  read address is held. A write is therefore issued before a read that was
  held in the same cycle. Issuing empties the holding registers concerned.
- An issued request is performed in the core domain in the first core cycle
  of cycle n+1, and its response (``BVALID`` or ``RVALID`` with its data) is
  presented from cycle n+2 until its handshake.

A write and a read of one register handshaken in one cycle therefore read the
value after the write. The core cycle in which a request is performed is the
one in which the registered copy of ``axi_clk_en`` is high (see `Clocks`_). A
read returns the register's value at the start of that core cycle. A write
takes effect at its end, and only in the bytes whose ``WSTRB`` bit is set.

A counter counts every cycle in which its event happens and counting is
enabled, up to 0xFFFF_FFFF, where it stays until a write or a clear sets it
lower. Release 1.1 wrapped the counters to zero. Each event is registered as
a pending count and added in the next cycle, and reads and writes see the
pending count as already added. A count is not made pending once the counter
and its pending count read 0xFFFF_FFFF, so the sum never passes the limit.
When a write to a counter is performed in a cycle in which it counts, the
written value wins and that cycle's count is lost. A write of the clear bit
sets every counter to zero at the end of that cycle, with that cycle's counts
lost.

Reset
-----

``rst_n`` resets the core domain: station, dispatch register, issue pipeline,
delay lines, window, capture and hold, configuration and counters.
``axi_rst_n`` resets the AXI4-Lite slave. Both are asynchronous and active
low, and each is synchronized by two flip-flops in its domain. After the
synchronizers both resets are synchronous. No port accepts a transfer while the
logic behind it is in reset, so each reset runs through a sequencer that
first drops the ready outputs of the ports behind it, resets the logic only
after those outputs have been low for a full cycle of their clock, and
releases in the reverse order.

Each sequencer is a state register that moves at the end of every cycle of
its clock, on its state and on the synchronizer's output in that cycle. The
table below gives the core reset sequencer in core cycles, where c0 is the
first cycle in which the synchronizer's output is low while the sequencer is
in run.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - behaviour
   * - stop
     - c0+1 to c0+5
     - ``disp_ready`` low from c0+1; the slave sees the stop at its next edge, drops its ready outputs and issues no new request; the logic runs on and performs any request already issued
   * - reset
     - c0+6, then every cycle that follows one with the synchronizer's output low
     - the core logic is reset at the end of each such cycle and has its reset values from the next
   * - quiet
     - 8 cycles
     - the logic runs, result, load and load-announcement inputs are ignored (their input registers stay invalid), ``disp_ready`` and the slave's ready outputs stay low
   * - run
     - on
     - normal operation

The stop state runs to its end once entered. A synchronizer output seen low
in the quiet state returns the sequencer to reset. The quiet state covers the
longest pipe latency. The operand output registers are reset at the end of
c0+6, so a pipe takes its last micro-op in c0+6 at the latest and presents its
result by c0+14 at the latest, inside the quiet state. No result issued before
the reset is therefore forwarded after it. Loads outstanding at the reset must
be cancelled by the load unit, which is reset by the same ``rst_n``. No
announcement or data of a load from before the reset may be presented in the
run state. After the reset the load unit presents no announcement or load data
until ``disp_ready`` first rises, because the block ignores them until its run
state.

The AXI reset sequencer is given in ``axi_clk`` cycles, where a0 is the first
cycle in which its synchronizer's output is low while the sequencer is in run.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - behaviour
   * - stop
     - a0+1
     - ready, ``BVALID`` and ``RVALID`` outputs low; no request is issued
   * - reset
     - a0+2, then every cycle that follows one with the synchronizer's output low
     - the slave logic is reset at the end of each such cycle; outputs low
   * - quiet
     - 1 cycle
     - the logic runs; outputs low, no request is issued
   * - run
     - on
     - normal operation

A request issued in a0 or earlier is performed in the core domain and takes
effect, but its response is discarded. The AXI4 rule that a slave drives
``BVALID`` and ``RVALID`` low in reset is met from a0+1, the fourth
``axi_clk`` edge after ``axi_rst_n`` falls at the latest. The master, reset
by the same signal, ignores them until then.

Minimum lengths. ``rst_n`` must be low for at least 2 core cycles, so that its
synchronizer samples it. ``axi_rst_n`` must be low for at least 4 ``axi_clk``
cycles (8 core cycles), so that the slave's outputs are low before it rises.
Once seen, each sequence runs to its end, so a minimum-length pulse still
stops, resets and releases every pipeline and handshake behind it. At power-up
the sequencers start in an unknown state, and the first reset must be longer:
``rst_n`` low for at least 16 core cycles and ``axi_rst_n`` for at least 8
``axi_clk`` cycles, so that both sequencers are in their reset state when the
reset ends.

A reset of one domain alone leaves the other running. During a core reset the
slave holds any request it has received and issues it once the core domain
runs again. During an AXI reset, dispatch, issue and the counters go on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``clk``
     - port, middle of the south edge
     - 1.111 ns (1.000 ns in the 1.0 GHz grade)
     - everything but the AXI4-Lite slave
   * - ``axi_clk``
     - ``clk`` through the AXI clock gate
     - 2.222 ns (2.000 ns)
     - AXI4-Lite slave and its reset synchronizer

The chip's clock controller drives ``axi_clk_en`` high in every second core
cycle. The enable goes to the enable pin of the clock gate through buffers
only, and the latch of the gate is its input register. When ``axi_clk_en`` is
high in core cycle c, ``axi_clk`` rises at the edge that ends c. The chip must
launch its AXI4-Lite signals from the same edges. The core domain keeps a
registered copy of ``axi_clk_en``, which is high in the first core cycle after
each ``axi_clk`` edge. ``axi_clk`` is high for the first half of that core
cycle and low for the next one and a half, so the constraints create it as a
generated clock on the gate's output with edges 1, 2 and 5 of ``clk``. Paths
between the two domains are synchronous and timed like any other.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - held inputs
   * - ``func``
     - ``clk`` 1.111 ns, ``axi_clk`` 2.222 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` 5.0 ns
     - ``scan_en`` = 1

Scan inserts sixteen chains of equal length, swapped and stitched by the
layout scripts. The clock gate's test enable is ``scan_en``, so in ``shift``
every register sees ``clk``. No chain ends on a synchronizer's first stage,
and the SRAMs are not scanned. In ``shift`` the payload registers that drive
the SRAMs' read and write enables carry scan data, so the SRAM wrapper holds
both enables low while ``scan_en`` is high. No row is written during a shift,
and no row is read and written at one edge. The gate is timed in ``func``
from ``scan_en`` at its budget below.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Setup
uncertainty is 33 ps and hold uncertainty 8 ps at every corner, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
   * - ``disp_*`` inputs
     - in
     - 445 ps input delay
   * - ``disp_ready``
     - out
     - 500 ps output delay
   * - ``add_res_*``, ``mul_res_*``
     - in
     - 555 ps input delay
   * - ``add_iss_*``, ``mul_iss_*``, ``pipe_hold``
     - out
     - 500 ps output delay
   * - ``ld_*`` inputs
     - in
     - 610 ps input delay
   * - ``ld_hold``
     - out
     - 500 ps output delay
   * - ``s_axi_*``
     - in, out
     - 1,110 ps each way, against ``axi_clk``
   * - ``axi_clk_en``
     - in
     - 555 ps input delay, checked at the clock gate
   * - ``rst_n``, ``axi_rst_n``
     - in
     - asynchronous, at most one core period to the synchronizer
   * - ``scan_in``, ``scan_out``, ``scan_en`` in ``func``
     - in, out
     - 500 ps each way, against ``clk`` (idle in this mode)
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - 2,000 ps of the 5,000 ps period each way

In ``shift`` all other ports keep their functional budgets and are timed
against ``clk`` at 5.0 ns, with ``scan_en`` held at 1.

Floorplan and clocking
----------------------

Data enters from the north (dispatch) and west (load return) and leaves at
the east (operand ports), so the station sits in the west and centre, the
payload between it and the east edge, and the bypass in a band along the east
edge.

The outline is a rectangle 1.5 times as tall as it is wide, sized for 50%
utilization. The keep-out for the process and temperature monitor is 14 by
14 um, centred 65% across from the west edge and 55% up from the south edge,
blocked to cells and to M1 to M5. A stack of three SRAMs is 84 um tall and
spans the keep-out's rows wherever it stands, so the two payload copies stand
as two stacks of three west of the keep-out, mirrored so that their pin edges
face east, and end with their pin channels at least 1 um west of it. The
capture and crossbar control logic fill the region between the keep-out and
the bypass band. The payload read crosses from the SRAM pins, over the
keep-out on M6 and M7, to the payload data registers in the band in a
separate cycle (S+2).

The chip reaches its monitor through a corridor of M6 from the east edge
across the keep-out, and takes the monitor's supply from the block's M6
straps over it. M6 is the lowest layer above the open M1 to M5, so the chip
can drop a V5 cut from a corridor track onto a monitor pin anywhere over the
rectangle. A corridor on M7 would need M6 cleared under it across the whole
rectangle, which would close every M6 track that crosses the keep-out. M6
runs east and west, so the corridor starts at the east or the west edge, and
either way it crosses the payload read where that passes over the keep-out.
From the west it would also cross both SRAM stacks, where M6 is the only
horizontal layer and carries copy 0's pins across copy 1. From the east it
crosses the bypass band, whose slice registers reach their pins on M4 and use
little M6. In the layout of release 1.0 (run r12) the corridor's tracks
carried 11 um of M6 wire over the band and 66 um between the band and the
keep-out, against 371 um on the same tracks west of the keep-out, where the
two stacks stand. The corridor is kept free by a
routing blockage of the floorplan script, and the LEF leaves it open.

The bypass band holds bit-ordered slice columns for the result input
registers, the history, the payload data registers and the operand output
registers, with bit 0 at the south. The east pins are placed in the same bit
order, each bit's result and operand pins together. The slice script places
every slice register at its computed site and reports its displacement.

The AXI4-Lite slave, configuration and counters sit in the south beside their
pins, and the clock enters at the middle of the south edge.

Power and layers
----------------

Signals and clocks route on M1 to M7. The block's grid ends on M7, whose
straps are its supply pins, and M8 and M9 are left to the chip's grid. Static
IR drop is at most 2% on each rail, with 1.5 mW for each SRAM and the sources
at the crossings with the chip's M8 straps, which the integration notes
place. The SRAM Liberty is a typical-only view whose clock-pin energy alone
gives about 5 mW an SRAM at 900 MHz, so a committed script makes a run-time
copy of it with its power groups removed and its timing kept, for the flow
and sign-off. All SRAM timing and power figures are estimates.

Timing and Vt
-------------

Synthesis maps to LVT with SLVT where a path needs it, and SLVT is capped at
28% of cells for the core's leakage budget. The layout's repair then changes
the flavour of each cell by its slack, so cells on paths with room move to
RVT. In the routed block 87% of cells are RVT, 11% LVT and 1.6% SLVT
(run r07). Which paths the SLVT cells serve was not traced.

Speed grades
------------

The 1.0 GHz grade is release 1.2 with ``clk`` at 1.000 ns, ``axi_clk`` at
2.000 ns and the resets' bound at 1,000 ps. Its function is release 1.2's
cycle for cycle, and its ports, pin shapes, outline, keep-out, monitor
corridor and supply shapes are release 1.2's. The port budgets stay in ps
as given above, so the block's own part of each port path is 111 ps shorter
than in release 1.2. Uncertainty and OCV are the same in ps, and each SRAM
is charged 1.67 mW, its 1.5 mW scaled with the clock.

The grade is synthesized at 1.000 ns with LVT as the base flavour and SLVT
where a path needs it. The layout's repair moves cells to RVT only where a
path keeps the layout's 60 ps setup margin, and gives SLVT to the paths that
need it. In the routed grade 7.8% of cells are SLVT, and 3,101 of those
4,345 cells lie on the wakeup and select loop and on dispatch to ready, none
on result to operand (run r21). Its synthesized cells must fit the fixed
core at the floorplan check's 50% within 1%, which leaves at most 6,233 um2.

Clock-gated derivative
----------------------

The clock-gated derivative is release 1.2 at 900 MHz with the clocks of its
register banks gated while they hold their value. Its function at the ports
is release 1.2's cycle for cycle, and its ports, clocks, modes, port budgets
and constraints are release 1.2's, except that the constraints find the AXI
clock gate by its instance name (``u_axi_clk_gate.u_icg``), because the
banks' gates share its cell and module. Its goal is a workload power at TT of
at most 22.0 mW, against release 1.2's 26.86 mW, and it is released as
release 1.4 with the cell name ``fprs_lp``.

Every gate is the kit's integrated clock gate (``ICGx2_ASAP7_75t_L``) with
its test enable on ``scan_en``, so that every register shifts in every shift
cycle. Synthesis turns the load enables that a bank shares into gates, which
takes out each register's feedback gate. Where a bank's enables differ bit by
bit, the RTL groups the bank behind ``fprs_clock_gate`` instances, and each
bit keeps its own write enable inside its group.

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - gated by
   * - station source tags and destinations, timers
     - 1,408 and 384
     - the entry's allocation and the timer's advance, by synthesis
   * - age matrix (``u_select.g_row``)
     - 1,956 of 2,016
     - row and block of 16 columns, in the RTL
   * - payload and operand words, history words
     - 656 and 492
     - the payload load, the issue valid and the history's result bits, by synthesis
   * - dispatch's kept words, wakeup line tags, grants, picks, AXI data and the rest
     - 1,009
     - their own loads, by synthesis
   * - station state, producers, ready and valid bits, counters, capture, input and port registers
     - 1,932
     - not gated

In all 5,905 of the 7,837 registers are gated, by 536 gates (399 from
synthesis, 136 in the RTL and the AXI clock's gate).

The age-matrix bit of entries i and j needs a clock only when i or j is
allocated, so the group of row i and columns b to b + B − 1 is enabled by
``write`` and an allocation of i or of any column in the block. The group
is clocked in about (1 + B) of 64 allocations. Its clock-pin load per bit and
cycle is 2.19/B + 0.47 (1 + B)/64 fF against 0.47 fF ungated, which is
least at B = √(64 × 2.19 / 0.47) ≈ 17, so B is 16. A group at the diagonal
with fewer than six bits stays on ``clk``, since its gate would cost more
than it saves. This gives 136 gates over 1,956 bits.

The input words take their pins in every cycle that the pipe is not held, so
a gate would stay open in 98% of cycles. Their enable would also have to come
from the valid pins, which would put logic between an input and its port
register. They stay ungated.

The history words load only when a result moves into them. Each stage's
result bit (``add_hist_result_q`` and ``mul_hist_result_q``, four registers
new in the derivative) carries the input register's valid bit along the
stages, and is reset by the core reset. The insertion-valid bits cannot serve
as the enable, because the crossbar and the capture write take a stage by the
consumer's timer, also after the bit is cleared. A history word that is not
loaded is never read, because every reader selects a stage only for a result
that the pipe presented at its latency. The valid and tag bits advance as in
release 1.2. These six words are the only registers whose load condition
changes.

An assertion beside each RTL gate requires its enable to equal the OR of the
write enables of the registers behind it, and one beside the history requires
the result bits to follow the valid bits. A gate enable that is widened
changes no port, so only these assertions make the testbench fail on it.

The outline is derived as release 1.1's was: 5,714 um2 of standard cells and
1,405 um2 of SRAMs at 50% need a core of 14,227 um2, which at 1.5 to 1 is
97.038 by 146.610 um, and with the 1.08 um margin a die of 99.198 by
148.770 um (14,758 um2, run r25). The keep-out is 14 by 14 um centred at 65%
and 55% of this outline, at x 57.479 to 71.479 um and y 74.824 to 88.824 um,
and the monitor corridor runs on M6 from its west side to the east edge at y
81.152 to 82.272 um. The pins keep release 1.2's edges and order, spread over
the new edges, and each of the 82 bits owns five cell rows of the east edge.
The three SRAMs of a stack stand 4.32 um apart, with soft blockages over the
gaps and the pin channel, so that routes cross the stacks on M2 and M4 as well
as on M6. The slice band runs from x 86.130 um to the east edge.

The clock tree balances gated and free-running registers together. A gate
with up to 20 registers behind a single buffer drives them without it, unless
its registers' clock edge would then pass 80 ps at SS, because the buffer
costs more clock power than the slew that it saves.

Spare cells
-----------

Release 1.5 is release 1.2's routed layout with a population of spare cells,
so that a later change of function can be made in the metal and via layers
alone. Its function, ports, pins, outline, keep-out, corridor, supply shapes,
clock tree and every released cell's place are release 1.2's, and its cell
name stays ``fprs``, so it is a drop-in for release 1.2's site.

Spares stand in clusters, each holding the same mix of R-Vt cells that
synthesis and repair already map to. The ``xp`` sizes are on the design's
don't-use list, so a change derived by synthesis could never map onto them.
The mix is kept in ``spare/spares.tsv``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity, small fan-out
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 3
     - a longer net, and hold delay on a new path or a stitched scan hop (two of the three)
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - decode, set and clear terms
   * - ``ao21``, ``ao22``
     - ``AO21x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
     - 1 each
     - set and hold terms, a 2:1 select with decoded controls
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - inverted two-term combine
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compare, toggle
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a state bit that can join a chain
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties the cluster's inputs

A cluster is 16 cells on 7.29 um of row (1.97 um2). Its cells are named by
cluster and kind, ``spare_rRR_cCC_KIND_N`` with the grid row RR counted from
the south and the column CC from the west (``spare_r06_c04_nand2_2``), and
its tie net is ``spare_rRR_cCC_tie``.

Every logic cell (fill, well taps and end caps not counted) must lie within
12 um (Manhattan, centre to centre) of a spare of each kind. On a square grid
of pitch p the farthest point from every grid point is p away, and a
cluster's cells spread about 2 um around their point, so the pitch is 10 um
in both directions. The grid lines are spread evenly over the core, with the
outer ones at most half a pitch inside its edge: 10 columns from x 5.868 um
and 16 rows from y 1.275 um, 160 clusters. A 12 um pitch cannot meet the
reach, and dropping the points under the stacks would leave the 6 um channel
between them too far from any spare.

A grid point in the keep-out, under an SRAM or its 1.08 um halo, on a slice
register's site, or where an 8 by 8 um box around it cannot hold the cluster,
moves to the nearest point on a 0.27 um lattice that can. Each cell then
takes the free site nearest the point inside that box, one cell of each kind
first, widest first, so that every kind stands near the point. Sites under
fill count as free. The spares are fixed, fill is taken out only where a
spare stands, and the gaps left beside them are filled again.

Every input of a spare is tied low by its own cluster's tie cell, and every
output is open. The flip-flops' D, SI, SE and clock pins are tied low as well,
so they add no clock sink and no clock power, and leave the tree and the 16
chains as they are. The tie nets are routed on M2 and above, reached through
V1, so that a change removes a tie without touching M1 or any layer below it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 160, of which 24 moved (16 into the channel between the stacks and beside them)
   * - spares
     - 2,560 cells, 314.9 um2
   * - fill
     - 5,332.5 um2 in release 1.2, 5,017.6 um2 with the spares (5.9% of it taken)
   * - cluster size
     - at most 7.45 by 6.75 um, 3.1 by 2.9 um on average
   * - largest distance to a spare, per kind
     - 11.83 um (``tielo``), 11.39 um (``sdfh``), 9.88 um (``buf``) and 10.3 to 11.3 um for the rest

These figures come from the spare stage and the spare check on release 1.2's
layout (run r28).

Metal-only change
-----------------

Release 1.6 adds the count stopped flag (``STATUS`` bit 24, in the
interface's Registers) to release 1.5's routed layout with spare cells
alone. Every cell, fill and tie cells included, stays where it stands in
release 1.5, so the base masks and M1 are reused and only the via and metal
masks from V1 up are made again. The function is otherwise release 1.2's,
and the ports, pins, outline, clock tree cells and cell name are release
1.5's.

The flag is one register with a synchronous reset, because a spare
``SDFHx1`` has no reset pin. It is reset by the counters' own reset term
(core reset or clear) and set while any counter reads 0xFFFF_FFFF. Release
1.2's change already left a net for each counter that is high while the
counter reads below the limit, so the next state is the AND of seven of them
and the flag, gated by the reset term. A read of ``STATUS`` adds one case to
the read data register's bit 24, whose released input stays as its old term.

The change is derived from the patched RTL by script. The patched copy is
synthesized, every net whose function release 1.5's netlist already has (or
its complement) is taken from the layout, and the register whose next state
only gains cases keeps its released data net and takes the AND of the fewest
layout nets that cover the new case. That cover is found by running through
every combination of the read decode's leaves (14, the counters left at
random) and is proved with the whole netlist afterwards. What is left is
mapped by synthesis onto the spare table's logic kinds alone and assigned
to the free spare of its kind nearest the nets it connects.

The flag's flop joins chain 6, one of the chains of 489 flops, so that the
chains stay eight of 489 and eight of 490, as the scan check allows. Its
clock is the nearest leaf of the tree and its scan enable that leaf's
``scan_en`` net. The hop out of it had 25.6 ps of hold at the fast corner
without delay, the least in the layout, so it takes a spare buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 15: five NAND2, three NOR2, three inverters, two AO21, one buffer and one flip-flop
   * - clusters
     - ``spare_r00_c04``, ``r00_c05``, ``r01_c05``, ``r01_c06`` and ``r01_c07``
   * - released connections replaced
     - 2: ``u_regs.rsp_rdata_q[24]$_DFFE_PP_/D`` and the scan input of ``u_regs.rsp_rdata_q[17]$_DFFE_PP_``
   * - nets routed again
     - 36: 21 released nets and 15 new ones
   * - cells added, removed, moved or resized
     - 0

These figures come from the derivation, the stage and the trial sign-off on
release 1.5's layout (run r30).

Sizes and margins
-----------------

``ENTRIES`` was set to 64, the value from 32 to 64 whose synthesized cell
count is nearest 50,000 (runs r01 and r04). The outline follows from the
netlist: 6,089 um2 of standard cells and 1,405 um2 of SRAMs (six of 8.36 by
28 um) at 50% need a core of 14,988 um2, and at 1.5 to 1 with a 1.08 um
margin that is a core of 99.576 by 150.390 um and a die of 101.736 by
152.550 um (run r05). The keep-out then lies at x 59.128 to 73.128 um and
y 76.903 to 90.903 um.

A stack of three SRAMs is 84.16 um tall with the 0.08 um steps that keep
their M4 obstructions 40 nm apart, and at y 34.32 to 118.48 um it crosses
the keep-out's rows, as it would anywhere. Both stacks stand west of the
keep-out, mirrored so that their pins face east. Copy 0 stands at x 29.408 um
and copy 1 at x 43.768 um, each 8.36 um wide with a 6 um pin channel east of
it, and the channel of copy 1 ends at x 58.128 um, 1 um west of the keep-out.

The monitor corridor holds 16 M6 tracks for the monitor's signals and one
free track on each side, 18 tracks at the 0.064 um pitch (1.12 um). It takes
the gap between M6 straps nearest the keep-out's centre, with its edges at
least two pitches from the straps, which puts it at y 83.328 to 84.448 um,
from the keep-out's west side at x 59.128 um to the east edge at 101.736 um.

Each of the 82 bits owns six cell rows (1.62 um) of the east edge, and its
sixteen slice registers (result input, three history stages and two operand
output registers for each pipe, and the four payload data registers) stand
in two rows of eight in a band from x 88.7 um to the east edge, 15.5 um
clear of the keep-out. The capture and crossbar control logic fill the
region between the keep-out and the band. The rows level with the keep-out
are cut by it and carry extra well taps, so in the nine bit rows there whose
taps fall on the common columns the slice script fits the columns around
the taps, still in bit order.

Setup uncertainty (33 ps) and 5% OCV leave about 1,010 ps of logic and wire
in a core cycle at SS. The port budgets leave 1,111 − 445 = 666 ps from a
dispatch pin to its register and 1,111 − 555 = 556 ps from a result pin,
less the uncertainty and the clock's insertion, which is why each port is
registered with only buffers in front of it.
