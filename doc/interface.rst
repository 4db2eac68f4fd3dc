Interface
=========

Tatabanya-XPIC is seen from outside as one block, ``xpic_top``, with four
beam streams in on the west edge, four cancelled streams out on the east
edge, a serial configuration ring on the south edge and the test pins. Each
of its four ``xpic_beam`` partitions is also a block with its own ports,
which are specified here so that the partition can be verified alone.

All data are two's complement. A value written as ``int/2^k`` is the integer
held in the bits divided by ``2^k``. Edge ``n`` is the rising ``clk`` edge
that samples a port; "after edge ``n+5``" means the flop output that changes
at edge ``n+5``.

Numbers and rounding
--------------------

Three functions are used throughout.

- ``sgn(v)`` is +1 for ``v >= 0`` and -1 for ``v < 0``.
- ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s >= 1`` (round half up,
  arithmetic shift), and ``v`` for ``s = 0``.
- ``satN(v)`` clips ``v`` to ``[-2^(N-1), 2^(N-1)-1]``.

For a complex error ``e`` and a complex data sample ``x`` the sign-data
product ``e * csgn(conj(x))`` is

- ``u.i = e.i * sgn(x.i) + e.q * sgn(x.q)``
- ``u.q = e.q * sgn(x.i) - e.i * sgn(x.q)``

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - bits (each of I and Q)
     - value
   * - input sample ``x``
     - 8
     - ``int/2^7``
   * - partition output ``y``, top output ``z``
     - 10
     - ``int/2^7``
   * - tap ``w``
     - 10
     - ``int/2^8``
   * - isolation weight ``g``
     - 12
     - ``int/2^10``
   * - ``cfg_cma_r`` (``R``)
     - 16, unsigned, real
     - ``int/2^14``

Partition datapath
------------------

Each partition keeps, for each subchannel ``t`` (0 to 255), eight complex
taps ``w_HH[k]``, ``w_HV[k]``, ``w_VV[k]``, ``w_VH[k]`` (``k = 0, 1``) and
the previous sample ``x_H[n-1]``, ``x_V[n-1]`` of that subchannel. For each
accepted input with tag ``t`` it computes, with exact integer sums,

- ``acc_p = sum_k w_pp[k] * x_p[n-k] + w_pq[k] * x_q[n-k]`` (complex
  products, ``q`` the other polarization),
- ``y_p = sat10(rnd(acc_p, 8))`` for I and Q alike.

The errors use the two rounded outputs.

- ``P_p = y_p.i^2 + y_p.q^2``, unsigned.
- Direct error: ``d_p = sat12((2 * P_p + P_q - 3 * R) >>> 5)`` and
  ``e_p = y_p * d_p`` (complex times real).
- Cross error: ``c_p = y_p * min(P_q >> 5, 2047)``.

The direct error is zero for two active outputs only where each output has
power ``R``. The form ``|y_H|^2 + |y_V|^2 - 2R`` is also zero where one
output has grown at the other's expense, and was not taken for that reason
(Design review, Second round).

The updates, for ``k = 0`` and ``k = 1``, are

- ``w_pp[k] = sat10(w_pp[k] - rnd(e_p * csgn(conj(x_p[n-k])), 8 + cfg_mu_d))``,
- ``w_pq[k] = sat10(w_pq[k] - rnd(c_p * csgn(conj(x_q[n-k])), 8 + cfg_mu_x))``,

each for I and Q alike. The products ``e_p * csgn(...)`` are the ``u`` of
the previous section. With ``cfg_adapt_en`` low no tap is written back.

Memory plan
~~~~~~~~~~~

Tap SRAM ``j`` (0 to 4) holds bits ``32j+31:32j`` of the 160-bit word
``{w_VH[1], w_VV[1], w_HV[1], w_HH[1], w_VH[0], w_VV[0], w_HV[0], w_HH[0]}``,
each tap as ``{q, i}``. The history SRAM holds ``{x_V.q, x_V.i, x_H.q,
x_H.i}``. Address is the tag. Reads use port B, writes port A.

Pipeline and hazards
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Partition timing, from the edge ``n`` that samples ``in_*``
   :header-rows: 1

   * - edge
     - event
   * - ``n``
     - input port registers
   * - ``n+1`` (c0)
     - tap and history read addresses sampled, hazard check
   * - ``n+2`` (c1)
     - SRAM outputs captured; history word of this sample written
   * - ``n+5`` (c4)
     - ``out_*`` registered (partition latency 5 cycles)
   * - ``n+12`` (c11)
     - tap write-back sampled on port A

- A read and a write of one SRAM address at one edge: the read is
  suppressed and the read data are the write data. Every SRAM wrapper
  handles this, for taps, history and isolation weights alike.
- The history of subchannel ``t`` is always the last accepted sample with
  tag ``t``, at any distance, since it is written at c1. A hazard sample
  (below) still writes the history.
- Hazard: an input whose tag equals the tag of an accepted input of the
  previous 10 cycles is filtered with the taps as they stand in the SRAM at
  its c0 (so without the earlier visit's pending update), its own update is
  dropped, and ``sts_hazard_count`` counts it.
- A repeat at exactly 11 cycles reads at the edge of the earlier visit's
  write-back and gets the new taps through the bypass. A repeat at 12 or
  more reads the SRAM after the write.

Initialization
~~~~~~~~~~~~~~

After the synchronized reset ends, on the falling edge of ``mbist_en`` and
on a ``cfg_init_req`` pulse, the partition lowers ``sts_ready``, waits 12
cycles for write-backs in flight, and writes all 256 words: ``w_HH[0]`` and
``w_VV[0]`` to ``cfg_tap_start + j0``, every other tap and the history to 0.
A change of ``cfg_tap_start`` while an initialization runs gives each word
the old or the new value. ``sts_ready`` rises at most 272 cycles after the
request. At the top, ``u_align`` releases again at most 290 ``clk`` cycles
after the edge that samples ``rst_n`` high, edge 0 of a ``CTRL`` write with
bit 0, or the edge that samples ``mbist_en`` low. An input is
accepted when ``sts_ready`` is high at the edge that samples it. An input
with ``in_valid`` high while ``sts_ready`` is low is dropped, gives no
output, and is counted in ``sts_drop_count``. A request during an
initialization starts it again. While ``mbist_en`` is high ``sts_ready``
stays low. A counter clear wins over an event in the same cycle.

Partition ports
~~~~~~~~~~~~~~~

Every input is registered at the port and every output comes from a flop.

.. list-table:: ``xpic_beam`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, synchronized inside
   * - ``in_valid``, ``in_frame``
     - in
     - 1
     - sample strobe, first sample of a frame
   * - ``in_tag``
     - in
     - 8
     - subchannel
   * - ``in_hi``, ``in_hq``, ``in_vi``, ``in_vq``
     - in
     - 8 each
     - samples ``x_H``, ``x_V``
   * - ``out_valid``, ``out_frame``, ``out_tag``
     - out
     - 1, 1, 8
     - the input's strobe, frame and tag, 5 cycles later
   * - ``out_hi``, ``out_hq``, ``out_vi``, ``out_vq``
     - out
     - 10 each
     - ``y_H``, ``y_V``
   * - ``cfg_tap_start``
     - in
     - 10
     - initial real part of ``w_HH[0]`` and ``w_VV[0]``
   * - ``cfg_mu_d``, ``cfg_mu_x``
     - in
     - 4 each
     - step exponents of the direct and cross updates
   * - ``cfg_cma_r``
     - in
     - 16
     - ``R``
   * - ``cfg_adapt_en``
     - in
     - 1
     - tap updates enabled
   * - ``cfg_init_req``, ``cfg_count_clear``
     - in
     - 1 each
     - one-cycle pulses: initialize, clear both counters
   * - ``sts_ready``
     - out
     - 1
     - taps initialized, inputs accepted
   * - ``sts_hazard_count``, ``sts_drop_count``
     - out
     - 16 each
     - saturating counters, cleared by reset and ``cfg_count_clear``
   * - ``mbist_en``
     - in
     - 1
     - drives the SRAMs' ``BIST_EN`` pins (from a top register)
   * - ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - in
     - 1 each
     - broadcast BIST command
   * - ``mbist_addr``
     - in
     - 8
     - BIST address
   * - ``mbist_data``
     - in
     - 1
     - data background, replicated to 32 bits for writes and compares
   * - ``mbist_cmp``
     - in
     - 1
     - compare the data of the read issued in the same command
   * - ``mbist_clear``
     - in
     - 1
     - clears the error flags
   * - ``mbist_err``
     - out
     - 6
     - sticky error flag of each SRAM (0 to 4 taps, 5 history)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains (outputs tied low before scan insertion)

Configuration ports are static in traffic. A change takes effect for the
next accepted input.

Top
---

Stream alignment
~~~~~~~~~~~~~~~~

The four input streams carry one subchannel plan and may be offset from
each other by up to 5 cycles. Each beam has a 6-entry buffer. An entry's age
is 0 in the first cycle after it is written and grows by one each cycle.
In each cycle in which ``u_iso`` and all four partitions are ready:

- the candidate tag ``T`` is that of the oldest head entry (ties to the
  lowest beam),
- if every buffer holds an entry with tag ``T``, all four are released
  together,
- else if the oldest head has age 5, the beams that hold ``T`` are released
  and the others get ``in_valid`` low for this release, each counted in
  ``ALIGN_MISS_COUNT``,
- a released buffer drops the entries ahead of the oldest entry with tag
  ``T`` (counted in ``ALIGN_DROP_COUNT``) and pops that entry.

``u_align`` releases only to ready partitions, so no released sample is
dropped and ``BEAM_DROP`` stays 0 in the block.

An entry that reaches age 6 is dropped and counted in ``ALIGN_DROP_COUNT``,
whether or not the block is ready. So offsets of up to 5 cycles are paired
exactly, a beam lagging by 6 or more is dropped and counted, and a silent
beam delays the other three by 5 cycles but does not stop them.

Beam isolation
~~~~~~~~~~~~~~

Beam ``b`` has neighbor ``m = b ^ 1``. For each released tag ``t`` and each
polarization ``p``, with ``g_b`` the weight of beam ``b`` and subchannel
``t``:

- ``z_bp = sat10(y_bp - rnd(g_b * y_mp, 10))`` (complex product),
- ``g_b = sat12(g_b + rnd(8 * sum_p z_bp * csgn(conj(y_mp)), mu_b))``.

Where beam ``b`` or beam ``m`` has no valid output in that release, ``g_b``
is not updated, and where only ``m`` has none, ``z_b = y_b``. With
``iso_adapt_en`` low no weight is written back. Which weight updates of
releases in flight see a new ``ISO_CFG``, field by field, is free. Every
release after the write lands sees it. Beams missing from a release get the
candidate tag, zero samples and ``in_valid`` low. The same 10-cycle hazard
rule and 11-cycle bypass as in the partition apply to the weight word of
``t``, with its own counter ``ISO_HAZARD_COUNT``. The weights of the four
beams share one 96-bit word (``{g_3, g_2, g_1, g_0}``, each ``{q, i}``) over
three SRAMs. They are initialized to 0 after reset, after memory BIST and on
request, and ``u_iso`` is not ready while it initializes.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a 40-bit shift register ``sr = {addr[7:0], data[31:0]}`` in the
``ring_clk`` domain. At each rising edge of ``ring_clk``, in this order:

- ``ring_update`` high: if the ring is idle, the held word becomes
  ``{write, sr}`` and a write request starts,
- ``ring_capture`` high: address 0 is read at once from the ring's own
  status; for any other address, if the ring is idle, a read request
  starts and ``sr[31:0]`` takes the read data when it is acknowledged,
- otherwise, and while no read is in flight, ``sr`` shifts right:
  ``sr = {ring_din, sr[39:1]}``.

With ``ring_update`` and ``ring_capture`` both high, the update is taken
first. A capture of address 0 is then served with the status before the
edge, and a capture of any other address is refused. A refusal at the edge
of a status read leaves ``overrun`` set.

``ring_dout`` is ``sr[0]`` from a flop. An update, or a capture of any
address but 0, while the ring is busy is refused and sets the overrun flag.
A transfer takes at most 8 ``ring_clk`` cycles, after which the ring is idle
again; the host waits that long after each update or capture.

The request crosses to ``clk`` by a four-phase handshake. The ``clk`` side
acts on the rising edge of the synchronized request: a write loads the
addressed register from the held word, a read samples the addressed
register. The held word has no reset and changes only when the ring is idle.

.. list-table:: Ring status (address 0, read in the ``ring_clk`` domain)
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``busy``
     - a request has not yet been acknowledged and released
   * - 1
     - ``overrun``
     - a command was refused; cleared by this read
   * - 2
     - ``clk_in_reset``
     - the ``clk`` domain is in reset (``rst_n`` seen in ``ring_clk``)
   * - 3
     - ``cancelled``
     - a request was cancelled by ``rst_n``; cleared by this read

.. list-table:: Register map (``clk`` domain, 32-bit data)
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x01
     - ``CTRL``
     - W
     - bit 0 initialize all 27 SRAMs' contents, bit 1 clear all counters,
       bit 2 clear ``reset_flag`` (pulses, read as 0)
   * - 0x02
     - ``STATUS``
     - R
     - bit 0 ``reset_flag`` (1 after ``rst_n``), bits 4:1 ``sts_ready`` of
       beams 0 to 3, one ``clk`` cycle late, bit 5 ``u_iso`` ready, bit 6
       ``mbist_done``, bit 7 ``mbist_fail``
   * - 0x04 + b
     - ``BEAM_CFG[b]``
     - R/W
     - 9:0 ``tap_start`` (256), 13:10 ``mu_d`` (8), 17:14 ``mu_x`` (8),
       18 ``adapt_en`` (1)
   * - 0x08 + b
     - ``BEAM_CMA[b]``
     - R/W
     - 15:0 ``cma_r`` (8192)
   * - 0x0C
     - ``ISO_CFG``
     - R/W
     - 4 bits ``mu_b`` per beam at 4b+3:4b (8 each), 16 ``iso_adapt_en`` (1)
   * - 0x10 + b
     - ``BEAM_HAZARD[b]``
     - R
     - 15:0 ``sts_hazard_count``
   * - 0x14 + b
     - ``BEAM_DROP[b]``
     - R
     - 15:0 ``sts_drop_count``
   * - 0x18
     - ``ISO_HAZARD``
     - R
     - 15:0 ``ISO_HAZARD_COUNT``
   * - 0x19
     - ``ALIGN_DROP``
     - R
     - 15:0 ``ALIGN_DROP_COUNT``
   * - 0x1A
     - ``ALIGN_MISS``
     - R
     - 15:0 ``ALIGN_MISS_COUNT``
   * - 0x1C
     - ``MBIST_RESULT``
     - R
     - bit ``6b+j`` SRAM ``j`` of beam ``b``, bits 26:24 iso SRAMs 0 to 2,
       30 ``mbist_done``, 31 ``mbist_fail``

Other addresses read 0 and ignore writes. Bits that no field names read 0,
and a write to address 0 changes nothing. All counters are 16-bit,
saturating, cleared by ``rst_n`` and by ``CTRL`` bit 1. ``CTRL`` bit 1
clears each counter at one ``clk`` edge within six ``clk`` cycles after edge
0 of the write. The edge within that window is free.

Resets
~~~~~~

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - effect alone
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles and 2 ``ring_clk`` cycles
     - configuration to defaults, ``reset_flag`` set, all SRAMs
       initialized after release; a ring request in flight is cancelled
       (``cancelled`` set) and does not load after release. A request that
       the ``clk`` side has already served when ``rst_n`` falls completes
       or is cancelled, which is free. After a cancelled read, ``sr[31:0]``
       is not defined.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - ring, ``sr`` and ring status cleared; ``clk`` configuration kept;
       an update already issued either completes with the intact word or
       not at all

Both resets assert asynchronously and are released through a reset
synchronizer. No port accepts a transfer while the logic behind it is in
reset: the alignment releases nothing until all SRAMs are initialized,
samples reaching age 6 meanwhile are dropped, so the first release after
ready holds at most the six newest samples, and ring commands are ignored
while ``ring_rst_n`` is low and refused while ``clk_in_reset`` is set. In ``test_mode`` every synchronized reset is held
inactive and every clock gate is open.

Memory BIST
~~~~~~~~~~~

``mbist_en`` is synchronized to ``clk`` and sampled as a level. Once it is
sampled high the controller stops the alignment releases, waits 16 cycles
for the pipelines to drain, holds every ``MEN`` low, raises ``BIST_EN`` on
all 27 SRAMs, holds ``MEN`` low again, and runs March C- on all SRAMs at
once (writes on port A, reads on port B, a read and a write of one address
in different cycles). It then lowers ``BIST_EN`` with the same idle cycles
and raises ``mbist_done``, with ``mbist_fail`` high if any SRAM failed.
``mbist_done`` rises 2,596 ``clk`` cycles after the edge that samples
``mbist_en`` high, later by the rest of an initialization in progress. With
``mbist_en`` high when ``rst_n`` ends, a BIST starts once the initialization
after the release ends. The partitions and ``u_iso`` initialize their SRAMs
as soon as ``BIST_EN`` falls. The result stays until ``mbist_en`` falls,
which clears ``mbist_done`` and ``mbist_fail``, initializes all 27 SRAMs
once more and opens the stream again. ``mbist_en`` falling before
``mbist_done`` ends the test. ``BIST_EN`` falls with the same idle cycles,
``mbist_done`` and ``mbist_fail`` stay low, ``MBIST_RESULT``'s flags are not
defined, and the SRAMs are initialized as after a complete test.
``MBIST_RESULT`` keeps the per-SRAM flags until the next BIST entry or
``rst_n``. An initialization request through ``CTRL`` is ignored while BIST
is active. Each BIST_EN change has two idle cycles with every ``MEN`` low on
each side.

Top ports
~~~~~~~~~

Vectors are packed by beam, beam 0 in the low bits.

.. list-table:: ``xpic_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - clocks, 160 MHz and 20 MHz, asynchronous
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous resets
   * - ``chn_valid``, ``chn_frame``
     - in
     - 4 each
     - per beam
   * - ``chn_tag``
     - in
     - 32
     - 8 bits per beam
   * - ``chn_hi``, ``chn_hq``, ``chn_vi``, ``chn_vq``
     - in
     - 32 each
     - 8 bits per beam
   * - ``rtr_valid``, ``rtr_frame``
     - out
     - 4 each
     - per beam
   * - ``rtr_tag``
     - out
     - 32
     - 8 bits per beam
   * - ``rtr_hi``, ``rtr_hq``, ``rtr_vi``, ``rtr_vq``
     - out
     - 40 each
     - ``z``, 10 bits per beam
   * - ``ring_din``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ring, sampled on ``ring_clk``
   * - ``ring_dout``
     - out
     - 1
     - ring, from a ``ring_clk`` flop
   * - ``mbist_en``
     - in
     - 1
     - memory BIST request
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - memory BIST result
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42 each
     - chains 0 to 31 through the partitions (8 each, beam ``b`` at
       ``8b+7:8b``), chains 32 to 41 in the top, the ``ring_clk`` flops
       at the end of chain 41

Latency
~~~~~~~

For four beams sampled at the same edge ``n``, the stream passes the top
as follows.

.. list-table:: Top timing, from the edge ``n`` that samples ``chn_*``
   :header-rows: 1

   * - edge
     - event
   * - ``n``
     - ``chn_*`` port registers
   * - ``n+1``
     - alignment buffer entry written (age 0 in the next cycle)
   * - ``n+2``
     - release registers, driving the partitions' ``in_*``
   * - ``n+7``
     - weight read address sampled by the isolation SRAMs (c0)
   * - ``n+8``
     - partition ``out_*`` (edge ``n+3`` at the partition ports)
   * - ``n+12``
     - ``rtr_*`` registered (top latency 12 cycles)
   * - ``n+18``
     - weight write-back sampled (c0 + 11)

A group is released two edges after the entry of its latest beam is
sampled, so a beam that is sampled ``d`` cycles ahead of the latest beam of
its group (``d`` at most 5) sees a latency of ``12 + d`` cycles. A group
released at age 5 with missing beams leaves 17 cycles after its oldest
entry was sampled.

The ring's timing counts rising ``ring_clk`` edges from the edge ``0`` that
samples ``ring_update`` or ``ring_capture``, with ``clk`` at 160 MHz.

.. list-table:: Ring transfer, in ``ring_clk`` edges
   :header-rows: 1

   * - edge
     - event
   * - 0
     - request raised, held word loaded
   * - 0 to 1
     - ``clk`` side acts on the request, at most four ``clk`` cycles after
       edge 0
   * - 3
     - acknowledge seen, read data loaded into ``sr[31:0]``
   * - after 5
     - write transfer finished, ``busy`` low
   * - 1 to 8
     - after a read, ``sr`` holds, and ``ring_dout`` shows data bit 0
       after edge 8
   * - 9
     - first shift after a read, first edge at which a new command is taken

A read of address 0 loads ``sr[31:0]`` at edge 0 and shifts from edge 1.
The worst case of a transfer is therefore 8 cycles, which is the wait the
host keeps after each update or capture. Commands are taken from the fourth
rising ``ring_clk`` edge after ``ring_rst_n`` rises and from the sixth after
``rst_n`` rises. A command one edge earlier may be ignored or refused.
