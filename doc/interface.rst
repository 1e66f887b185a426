Vanderhoof-HPU interface
========================

Vanderhoof-HPU takes one dTOF histogram per zone on an AXI4-Stream input, corrects it for
pile-up, correlates it with a pulse template and sends the strongest echoes of the zone, at most
four or the zone's echo limit, on an AXI4-Stream output. Configuration and templates arrive over
the SoC's daisy-chained register ring. An ambient-image bus crosses the block unchanged. This
document gives everything that is seen at the ports and in the registers of release 1.1, which
adds the echo limit, of release 1.2, speed grade 2, which is release 1.1 at a faster clock,
of release 1.3, the compact derivative, which is release 1.1 in a smaller outline, of
release 1.4, which adds a zone range check to the compact derivative, and of release 1.5, the
12-tap derivative, which is release 1.4 with 12 taps and 192-bit templates.
Section Release 1.0 lists what the earlier release lacks. The formats and
the arithmetic are defined in the plan (Vanderhoof-HPU plan, sections Formats and Processing).

Top level
---------

The top module is ``vanderhoof_hpu``.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``TAPS``
     - 8, or 12 in release 1.5
     - Matched-filter taps, 6 to 12
   * - ``TEMPLATE_BITS``
     - 192
     - Template width, 128 or 192, in release 1.5 only
   * - ``NODE_ID``
     - 8'h11
     - Register-ring node number

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 941 ps, or 888 ps in speed grade 2
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Register-ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``hist_tdata``
     - in
     - 64
     - clk
     - north
     - Histogram stream data
   * - ``hist_tvalid``
     - in
     - 1
     - clk
     - north
     - Histogram stream valid
   * - ``hist_tlast``
     - in
     - 1
     - clk
     - north
     - Last beat of a histogram
   * - ``hist_tready``
     - out
     - 1
     - clk
     - north
     - Histogram stream ready
   * - ``echo_tdata``
     - out
     - 64
     - clk
     - south
     - Echo beat
   * - ``echo_tuser``
     - out
     - 16
     - clk
     - south
     - Zone index of the echo
   * - ``echo_tvalid``
     - out
     - 1
     - clk
     - south
     - Echo stream valid
   * - ``echo_tlast``
     - out
     - 1
     - clk
     - south
     - Last echo of a zone
   * - ``echo_tready``
     - in
     - 1
     - clk
     - south
     - Echo stream ready
   * - ``img_in_data``
     - in
     - 256
     - clk
     - west
     - Ambient-image bus in
   * - ``img_in_valid``
     - in
     - 1
     - clk
     - west
     - Ambient-image valid in
   * - ``img_out_data``
     - out
     - 256
     - clk
     - east
     - Ambient-image bus out, three cycles later
   * - ``img_out_valid``
     - out
     - 1
     - clk
     - east
     - Ambient-image valid out
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - Ring beat valid in
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - south
     - Ring beat in
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - Ring beat valid out
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - south
     - Ring beat out
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode: resets follow the pins, clock gates open under ``scan_en``
   * - ``scan_in``
     - in
     - 9
     - clk, ring_clk
     - south
     - Scan chain inputs, chain 8 in ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - clk, ring_clk
     - south
     - Scan chain outputs

Every input is sampled by a register and every output comes from a register, with only
buffering between pin and register. There are two exceptions, both timed as port paths.
``echo_tready`` drives the load enable of the echo output register in the same cycle, and
``hist_tvalid`` and ``hist_tlast`` also reach the ``hist_tready`` register through a few gates,
so that ready can fall exactly when the next beat is a header and no buffer is free.

Histogram input
---------------

The input is an AXI4-Stream slave. A beat is taken at a rising edge of ``clk`` at which
``hist_tvalid`` and ``hist_tready`` are both high. A histogram is exactly 257 beats: a header
beat and 256 bin beats, with ``hist_tlast`` high on the 257th beat only.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Zone index
   * - 31:16
     - Laser shot count (shots)
   * - 37:32
     - Template select, 0 to 63
   * - 63:38
     - Reserved, must be zero, ignored

Bin beat k (k = 0 to 255) carries bins 4k to 4k+3. Bin 4k+i is in bits 16i+15 to 16i, so the
lowest bin is in the lowest bits. A bin is an unsigned photon count.

``hist_tready`` comes from a register. It is low:

* while the core is in reset, and from then until the core has received its configuration from
  the ring node (section Resets);
* when the next beat is a header and none of the four histogram buffers is free.

At every other time it is high, so a histogram that has started is taken at the full rate of one
beat per cycle. The input holds four histograms: three can wait while one is processed.

Framing errors
~~~~~~~~~~~~~~

A histogram whose ``hist_tlast`` is not exactly on its 257th beat is dropped. Its buffer is
released, nothing of it reaches the output and the framing error counter increments by one
(it saturates at 65,535).

* ``hist_tlast`` high on beat k < 257, the header included: the beat after it is a header.
* ``hist_tlast`` low on beat 257: beats are then discarded up to and including the next beat
  with ``hist_tlast`` high, and the beat after that is a header.

The counter increments at the beat that shows the error: an early ``hist_tlast``, beat 257
without ``hist_tlast``, or a header naming no zone.

From release 1.4 a header that names no zone is a framing error as well. The sensor has 240 x
256 = 61,440 zones, so a zone index of 61,440 or more (bits 15:12 all ones) names none. A
header with ``hist_tlast`` low and such a zone index starts no histogram. It takes no buffer,
nothing of it reaches the output, and the framing error counter increments by one, saturating
as before. The beats after it are discarded up to and including the next beat with
``hist_tlast`` high, and the beat after that is a header, as for a missing ``hist_tlast``. A
header with ``hist_tlast`` high is one framing error under the first rule above, whatever its
zone. Zone 61,439 (0xEFFF) is processed like any other.

The rule for ``hist_tready`` does not change. Before a header it is low when no buffer is free,
even if that header names no zone, because the zone is known only once the header is taken. A
discarded histogram is taken at one beat per cycle, as a good one is.

Echo output
-----------

The output is an AXI4-Stream master. A beat is sent at a rising edge of ``clk`` at which
``echo_tvalid`` and ``echo_tready`` are both high. Once ``echo_tvalid`` is high, it and the beat
stay unchanged until the beat is taken. ``echo_tready`` may be held low for any time. No echo is
lost to backpressure, because a histogram is started only when space for four echoes is
reserved in the echo FIFO.

.. list-table:: Echo beat
   :header-rows: 1

   * - Signal and bits
     - Field
   * - ``echo_tdata[39:0]``
     - Amplitude: the exact filter sum at the peak bin, zero-extended (35 bits at 8 taps, 36
       in release 1.5)
   * - ``echo_tdata[49:40]``
     - Peak bin, 0 to 1023
   * - ``echo_tdata[56:50]``
     - Sub-bin offset, two's complement, in 1/64 bin, -32 to +32
   * - ``echo_tdata[58:57]``
     - Limit tag: 4 - L, with L the echo limit of the echo's histogram
   * - ``echo_tdata[63:59]``
     - Zero
   * - ``echo_tuser[15:0]``
     - Zone index from the header
   * - ``echo_tlast``
     - High on the last echo of the zone

A zone sends zero to L echoes, strongest first, so the order gives the rank. Of the n echoes
above its threshold it sends the first min(L, n), with ``echo_tlast`` on the last one sent. A
zone with no echo above its threshold sends no beat. The limit tag changes with the first beat
made under a new limit, so the formatter can tell where a new limit took effect. At L = 4 the
tag is zero and the stream is that of release 1.0. Zones leave in the order in which their
histograms arrived. The distance of an echo is d = c0/2 x (bin + offset/64) x t_bin, with t_bin
the sensor's bin width, and is computed downstream.

Image bus pass-through
----------------------

``img_out_data`` and ``img_out_valid`` equal ``img_in_data`` and ``img_in_valid`` three cycles of
``clk`` earlier. The data of a stage is only loaded when the valid beside it is high, so
``img_out_data`` holds its last valid value while ``img_out_valid`` is low. The pass-through has
no reset. Neither reset changes it, and its outputs are defined three cycles after
``img_in_valid`` is first driven.

Register ring
-------------

The ring node sits in a daisy chain of nodes clocked by ``ring_clk``. Every beat with
``ring_in_valid`` high leaves on ``ring_out_data`` one cycle later with ``ring_out_valid`` high.
A beat addressed to this node (node field equal to ``NODE_ID``) with the done bit clear is
answered: it leaves with the done bit set, a status and, for a read, the register value. Every
other beat leaves unchanged. Beats may arrive in consecutive cycles, and each is answered in
its own cycle, in order, so a read that follows a write to the same register returns the new
value.

.. list-table:: Ring beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Data: write data, or read data in the answer
   * - 43:32
     - Reserved, forwarded unchanged
   * - 45:44
     - Status in the answer: 0 done, 1 retry, 2 no such register
   * - 46
     - Done: set by the node that answered
   * - 47
     - Write (1) or read (0)
   * - 55:48
     - Register address
   * - 63:56
     - Node number

A write answered with status retry has changed nothing and must be sent again. A write with
status 2 changes nothing. A write to a read-only register or to an unknown address, a write of a
value out of range (section Echo limit), and a read of ``TEMPLATE_WRITE`` or of an unknown
address, are answered with status 2, and a read answered so returns data 0. The answer to a
write returns the write data unchanged. Reserved register bits read as zero.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     -
     - [31:24] 0x48, [23:16] ``TAPS``, [15:8] ``NODE_ID``, [7:0] revision, 0x01 up to release
       1.3, 0x02 in release 1.4 and 0x03 in release 1.5
   * - 0x01
     - ``GAIN``
     - RW
     - 0x10
     - [7:0] threshold gain, unsigned 4.4 (0x10 is 1.0)
   * - 0x02
     - ``OFFSET``
     - RW
     - 0
     - [31:0] threshold offset, unsigned
   * - 0x03
     - ``ECHO_LIMIT``
     - RW
     - 4
     - [2:0] echo limit L, 1 to 4: echoes sent per zone at most
   * - 0x04 to 0x07
     - ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA3``
     - RW
     - 0
     - Staged template bits 127:0, ``TEMPLATE_DATA0`` holding bits 31:0
   * - 0x08
     - ``TEMPLATE_WRITE``
     - W
     -
     - [5:0] template number, bits 31:6 ignored: sends the staged template to the core
   * - 0x09
     - ``STATUS``
     - R
     -
     - [0] configuration crossing busy, [1] template crossing busy
   * - 0x0A
     - ``FRAMING_ERRORS``
     - R
     - 0
     - [15:0] histograms dropped for framing, saturating
   * - 0x0B and 0x0C
     - ``TEMPLATE_DATA4`` and ``TEMPLATE_DATA5``
     - RW
     - 0
     - Staged template bits 191:128, in release 1.5 only

Configuration
~~~~~~~~~~~~~

``GAIN``, ``OFFSET`` and ``ECHO_LIMIT`` form the configuration. A write to any of them updates
the register and sends the whole configuration (all three registers) to the core. If the
configuration crossing is still busy with an earlier one, the write is answered with status
retry and the register keeps its value. The crossing stays busy from the write until the core
has taken the values and the handshake has returned to idle, which takes at most 12 cycles of
``ring_clk``. A core reset keeps the crossing busy, so that ``STATUS`` bit 0 reads set and writes
to ``GAIN``, ``OFFSET`` and ``ECHO_LIMIT`` are answered retry, from the third or fourth rising
edge of ``ring_clk`` after ``rst_n`` falls until at most the eighth after the release, or the
ninth when the core had taken a transfer just before its reset took effect (section Resets).
Once bit 0 reads clear it stays clear until the next accepted write to ``GAIN``, ``OFFSET`` or
``ECHO_LIMIT`` or the next core reset.

The core samples gain, offset and echo limit when it starts a histogram, and the histogram's
threshold and echo count use those values. A configuration that arrives in mid-histogram
therefore applies from the next histogram that starts, and never to part of one. Which histogram
is the first to use it depends on the arrival time: the order between a configuration write and
a histogram start is free.

Echo limit
~~~~~~~~~~

``ECHO_LIMIT`` sets L, the largest number of echoes that a zone sends. The value written is
bits 2:0 of the write data, and bits 31:3 are ignored. A value of 1 to 4 is taken as any
configuration write is: it is answered retry while the configuration crossing is busy, and
otherwise updates the register and starts a transfer. A value of 0 or of 5 to 7 is answered with
status 2 whether or not the crossing is busy, and changes neither the register nor the core.
A read returns L in bits 2:0.

A histogram takes the L of its start and keeps it to its last echo, although the next
histogram may start before the echoes of this one are written. Every echo beat carries 4 - L
of its own histogram in ``echo_tdata[58:57]``. When firmware lowers L, histograms that started
before the change still arrive with the old tag, up to the nine beats that the echo FIFO and
the output register hold and the histograms still in process. The first beat with the new tag
marks the switch.

Templates
~~~~~~~~~

The four ``TEMPLATE_DATA`` registers stage a template. A write to ``TEMPLATE_WRITE`` sends the
staged 128 bits and the template number to the core, which writes them into the template
memory as two consecutive words (bits 63:0 at address 2t, bits 127:64 at 2t+1). If the template
crossing is still busy, the write is answered with status retry and nothing is sent. Outside a
core reset the crossing is busy at most 12 cycles of ``ring_clk`` after the write, as the
configuration crossing is. Once ``STATUS`` bit 1 reads clear it stays clear until the next
accepted write to ``TEMPLATE_WRITE``. The staging registers can be rewritten at any time,
because the crossing holds its own copy.

A histogram reads its template when it starts. A template write and a template read never
interleave, so every histogram uses either the old or the new template whole. Which one it gets
when the write races the start is free.

Coefficient k of a template (k = 0 to ``TAPS``-1) is bits W.k+W-1 to W.k of the 128 bits, with
W = min(16, floor(128/``TAPS``)), unsigned. At 8 taps W is 16. Release 1.5 stages, stores and
reads templates of 192 bits (section 12-tap derivative).

Error counters
~~~~~~~~~~~~~~

``FRAMING_ERRORS`` is counted in the core clock and copied to the ring node continuously. A read
returns a value no older than 2 us. After a core reset the count is 0, and the copy resumes 64
cycles of ``clk`` after the reset ends, so that the ring never samples it while it is reloaded.
During a core reset and until the copy resumes, ``FRAMING_ERRORS`` holds the last count copied
before the reset. After a ring reset it reads 0 until the next copy, at most 10 cycles of
``ring_clk`` after the release.

Resets
------

Each reset is asynchronous to every clock. Its assertion is taken in by a synchronizer and
passed through registers, so every register of a domain enters reset at the same edge, and its
release is synchronous. In test mode (``test_mode`` high) each domain's reset follows its pin.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Event
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Lost
     - Queued histograms, histograms in process, queued echoes
     - Staged templates, any beat in the node
   * - Kept
     - Template memory, ring registers
     - Core configuration, template memory, everything in the core
   * - Ports during reset
     - ``hist_tready`` and ``echo_tvalid`` low
     - ``ring_out_valid`` low: nothing is forwarded, up to and including the fifth rising edge
       of ``ring_clk`` after ``ring_rst_n`` rises.
   * - After release
     - The core asks the ring node for a copy of the configuration when its reset takes effect,
       and takes it after the release. ``hist_tready`` rises only when it has arrived. The first
       transfer that the core takes after the reset, the copy or one that the node had sent and
       the core had not yet taken, serves as the copy. So does a transfer that the core took
       before its reset took effect and whose request the node still holds four cycles of
       ``clk`` after the release: the core takes it again under the acknowledge that it kept,
       and the node sees one acknowledge. If the node ends that transfer during the reset or
       within four cycles of ``clk`` after its release, the copy follows it.
     - The node sends its reset values (gain 1.0, offset 0, echo limit 4) to the core.
   * - Unaffected
     - Image pass-through, ring node
     - Image pass-through, core

``hist_tready`` and ``echo_tvalid`` fall at the first ``clk`` edge at which any register behind
them is in reset, or earlier, so no transfer completes into logic in reset. A template that was
being written into the template memory when the core reset was asserted is written again whole
after the release, because the ring node still holds its request. A ring reset during a
configuration or template crossing leaves the core's values unchanged until the node's next
transfer.

The echo limit follows the same rules as gain and offset. After a core reset alone, the core's
limit is 4 until the copy from the node arrives, and since no histogram starts before that,
every histogram after the reset uses the node's ``ECHO_LIMIT``. After a ring reset alone,
``ECHO_LIMIT`` reads 4 from the first access after the release, while the core keeps its limit
until it takes the node's transfer of the reset values. Histograms that start before then use
the old limit, and later ones use 4.

The core must see at least 4 rising edges of ``clk`` while ``rst_n`` is low, and the ring node 3
of ``ring_clk`` while ``ring_rst_n`` is low.

Template crossing across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A template crossing is pending across a core reset when the ring node accepted the write to
``TEMPLATE_WRITE`` before the release and the core had not finished writing the template before
the reset took effect. Every write accepted while ``rst_n`` is low is pending in this sense. The
core then writes the template again at fixed edges of ``clk``, counted from edge 0, the first
rising edge of ``clk`` at which ``rst_n`` is sampled high.

.. list-table:: Pending template after the release
   :header-rows: 1

   * - ``clk`` edge
     - Event
   * - 7
     - Template memory writes bits 63:0
   * - 8
     - Template memory writes bits 127:64
   * - 10
     - The core raises its acknowledge to the ring node

The template memory is not written at any other edge for this crossing. The ring node takes
the acknowledge in through a two-stage synchronizer in ``ring_clk``. Ring edge 1 is the first
rising edge of ``ring_clk`` after ``clk`` edge 10, or the next one when the acknowledge changes
within the synchronizer's setup and hold window of that edge. A read of ``STATUS`` that the node
samples after the accepted write and up to ring edge 5 returns bit 1 set, and one that it
samples at ring edge 6 or later returns bit 1 clear. Because 10 periods of ``clk`` are shorter
than one period of ``ring_clk``, ring edge 1 is the first or the second rising edge of
``ring_clk`` after ``clk`` edge 0, so the crossing reads idle from the sixth or the seventh.
Release 1.5 writes a third word and acknowledges one edge later (section 12-tap derivative).

A crossing whose template the core had finished writing before the reset took effect is not
written again. The core keeps its acknowledge raised through the reset, or raises it then, the
node retires the request on it, and bit 1 reads clear as it would without the reset, at most 12
cycles of ``ring_clk`` after the write. Each crossing is acknowledged once, so once bit 1 reads
clear it stays clear until the next accepted write to ``TEMPLATE_WRITE``, however the core
resets fall, and a write accepted after that, during a core reset or not, is written whole.

Bit 0 of ``STATUS`` shows the configuration copy that the core asks for after every reset,
independently of bit 1 (section Configuration).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Template write and template read of a starting histogram
     - Never interleaved. The histogram uses the old or the new template whole, order free. In
       release 1.5 the start can wait up to three cycles for the write.
   * - Ring write while its crossing is busy
     - Answered retry, nothing changed, not lost if resent
   * - Configuration change, echo limit included, while a histogram is in process
     - Applies from the next histogram start, order against a start free
   * - Echo limit change while echoes of earlier histograms wait
     - They leave with their own limit and tag, never with the new one
   * - Histogram header with no free buffer
     - ``hist_tready`` low until a buffer is free, nothing dropped
   * - Header naming no zone (release 1.4) with no free buffer
     - ``hist_tready`` low until a buffer is free, as for any header. The header is then taken,
       dropped and counted, and the buffer stays free for the next header.
   * - Echo backpressure
     - Echoes wait in the FIFO. Histograms wait in the buffers, then ``hist_tready`` falls.
   * - Two ring beats in consecutive cycles to this node
     - Answered in order, each in its own cycle
   * - Core reset while a template is written
     - The template is written again whole after the reset, at the edges given in section
       Resets, or for release 1.5 in section 12-tap derivative
   * - Core reset just after a crossing's acknowledge
     - The crossing ends once: the template is not written again, and the configuration is taken
       again under the same acknowledge if its request still stands four cycles of ``clk``
       after the release, or else the copy follows it (section Resets)

Speed grade 2
-------------

Release 1.2, speed grade 2, runs ``clk`` at 888 ps (1.125 GHz) for the SoC's variant at 33
frames/s, which needs 2.03 million histograms a second. Its ports, registers, reset behaviour,
formats and latencies in cycles are those of release 1.1, and so is every rule of this document.
The ring clock, the scan shift clock and the port delays in ps are unchanged, so each port path
keeps the same absolute budget and the block's side of it is 53 ps shorter. A histogram still
takes 520 cycles, 462 ns at 888 ps, against 544 cycles for the required rate.

Compact derivative
------------------

Release 1.3, the compact derivative, is release 1.1 laid out again in a smaller outline for the
SoC's cost-down variant at 30 frames/s. Its ports, registers, reset behaviour, formats, clocks,
port delays and latencies in cycles are those of release 1.1, and so is every rule of this
document. A histogram takes 520 cycles, 489 ns at 941 ps.

The derivative carries 326 spare cells for later fixes in metal alone. They are invisible at the
ports: every spare gate has its inputs tied and its output open, and the 26 spare flops hold a
tied-low D and drive only the next scan input of their chain. They add no register, no address
and no latency. Each scan chain is three flops longer than in release 1.1 (790 or 791 on ``clk``,
446 on ``ring_clk``), as the derivative's scan-chain view gives.

Zone range check
----------------

Release 1.4 is the compact derivative with the zone range check of section Framing errors,
made in metal alone on the derivative's final layout. Its ports, pins, outline, clocks, port
delays, reset behaviour and latencies in cycles are those of release 1.3. Two things change:
a header whose zone index is 61,440 or more is dropped and counted as a framing error, and
``ID[7:0]`` reads 0x02. While every zone index is below 61,440, the echo stream, the ring
answers other than ``ID``, the image bus and the throughput of 520 cycles a histogram are those
of release 1.3 beat for beat. Firmware tells the two apart by the revision byte.

The check is built from 18 of the derivative's spare cells. The spare flop that holds the range
bit stays in its scan chain, so the chains keep the lengths of release 1.3 (790 or 791 on
``clk``, 446 on ``ring_clk``). The other spares stay tied and open.

12-tap derivative
-----------------

Release 1.5, the 12-tap derivative, has the function of release 1.4 with ``TAPS`` = 12 and
``TEMPLATE_BITS`` = 192, so that each of the 12 coefficients keeps 16 bits. It is laid out anew
in its own outline. Its ports and pins, on the same edges and in the same order as in release
1.4, its clocks, port delays and reset behaviour are those of release 1.4, and it has the echo
limit and the zone range check. The template registers, the template memory, ``ID``, the width
of the amplitude and the edges of a template written again after a core reset differ, as given
below.

Template registers and memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six ``TEMPLATE_DATA`` registers stage a template of 192 bits. The four of release 1.4 keep their
addresses, and the two new ones are placed at 0x0B and 0x0C. All six are read-write, are reset
to 0 by the ring reset and follow the rules of section Templates. A write to ``TEMPLATE_WRITE``
sends all 192 bits with the template number, with the retry and crossing rules unchanged. In
releases 1.0 to 1.4, 0x0B and 0x0C are unknown addresses and are answered with status 2.

.. list-table:: Template staging in release 1.5
   :header-rows: 1

   * - Address
     - Register
     - Template bits
   * - 0x04
     - ``TEMPLATE_DATA0``
     - 31:0
   * - 0x05
     - ``TEMPLATE_DATA1``
     - 63:32
   * - 0x06
     - ``TEMPLATE_DATA2``
     - 95:64
   * - 0x07
     - ``TEMPLATE_DATA3``
     - 127:96
   * - 0x0B
     - ``TEMPLATE_DATA4``
     - 159:128
   * - 0x0C
     - ``TEMPLATE_DATA5``
     - 191:160

``TEMPLATE_DATA``\ i holds template bits 32i+31 to 32i, and coefficient k (k = 0 to 11) is bits
16k+15 to 16k, unsigned. The core writes template t into the template memory as three
consecutive words, bits 63:0 at address 4t, bits 127:64 at 4t+1 and bits 191:128 at 4t+2.
Address 4t+3 is never written or read.

Revision and coefficient width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads {0x48, 0x0C, ``NODE_ID``, 0x03}, which is 0x480C1103 at the default ``NODE_ID``.
``TAPS`` alone does not give the template format, because a 12-tap build of release 1.4's RTL
reads revision 0x02 and has W = 10 and four staging registers. A template packed for one of the
two builds and written to the other mixes neighbouring coefficients, and no status shows it.
Firmware must therefore read ``ID`` and pack each template by its revision. Coefficient k is
bits W.k+W-1 to W.k in every revision.

.. list-table:: Template format by revision
   :header-rows: 1

   * - ``ID[7:0]``
     - Template bits
     - Staging registers
     - W
   * - 0x01 or 0x02
     - 128
     - ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA3``
     - min(16, floor(128/``TAPS``))
   * - 0x03
     - 192
     - ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA5``
     - min(16, floor(192/``TAPS``))

Template writes and histogram starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Steps are counted in cycles of ``clk``, with step 0 the cycle after the one in which the core
decides to start a histogram. The histogram reads its three template words at steps 1, 2 and 3.
A template write takes three consecutive cycles of the template memory, which has a single port.
A write is not begun in the cycle that decides a start nor at steps 0 to 2, and a start waits
while a write is in its three cycles. The writes and the reads thus never share a cycle, and
every histogram uses the old or the new template whole. A template write delays at most one
start, by at most three cycles.

Without template writes a histogram takes 520 cycles, 489 ns at 941 ps, within the 544 cycles
that the required rate allows.

Echo amplitude
~~~~~~~~~~~~~~

The amplitude is 16 + 16 + 4 = 36 bits wide, in ``echo_tdata[35:0]``, and bits 39:36 of the
field are zero. The rest of the echo beat is unchanged.

Pending template after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section Template crossing across a core reset applies with the edges below, counted from the
same edge 0.

.. list-table:: Pending template after the release, release 1.5
   :header-rows: 1

   * - ``clk`` edge
     - Event
   * - 7
     - Template memory writes bits 63:0
   * - 8
     - Template memory writes bits 127:64
   * - 9
     - Template memory writes bits 191:128
   * - 11
     - The core raises its acknowledge to the ring node

Ring edge 1 is the first rising edge of ``ring_clk`` after ``clk`` edge 11, or the next one when
the acknowledge changes within the synchronizer's setup and hold window of that edge. ``STATUS``
bit 1 reads set up to ring edge 5 and clear from ring edge 6, as before. Edge 11 comes 11
periods of ``clk``, 10,351 ps, after edge 0, which is more than one period of ``ring_clk``. Ring
edge 1 is therefore the second or the third rising edge of ``ring_clk`` after ``clk`` edge 0, so
the crossing reads idle from the seventh or the eighth. The window case is included, because the
ring edge whose window the acknowledge can meet is the one between 10,000 and 20,000 ps after
edge 0, which is the second.

Crossing repair
---------------

Releases 1.7 and 1.8, the crossing repair, are release 1.6 with the two crossings from the ring
node to the core mended across a core reset, made in metal alone on release 1.6's final layout;
release 1.8 also takes a standing configuration request again after a core reset. Their ports,
pins, outline, clocks, port delays, registers and latencies in cycles are those of release 1.6,
and ``ID`` reads revision 0x03 in all three, so firmware cannot tell them apart by ``ID``. Every
rule of this document holds for release 1.8. It misses one figure of the integration notes
(section Clocks and resets): after a core reset during which, or within four cycles of ``clk``
after whose release, the ring node ends a configuration transfer that the core took before the
reset, ``hist_tready`` rises up to 39 cycles of ``clk`` after the release, against at most 35 for
any other core reset alone.

In releases 1.0 to 1.6 a core reset clears the core's acknowledge of both crossings:

* A core reset just after the core acknowledged a template crossing ends that crossing twice.
  The template is written once more after the release and acknowledged a second time, and
  ``STATUS`` bit 1 can read clear, then set for a ring cycle, then clear, with no new write. A
  ``TEMPLATE_WRITE`` accepted while bit 1 reads clear in between, or while ``rst_n`` is low
  then, can be retired by the second acknowledge and never written, with ``STATUS`` showing the
  crossing idle.
* A core reset just after the core took a configuration transfer makes it take the transfer
  again after the release and acknowledge it a second time. No value is lost, but ``STATUS``
  bit 0 can read clear, then set, then clear, with no new write.
* The ring node does not count the core's copy request as busy, so after a core reset with
  nothing in flight bit 0 reads set from the fourth or fifth rising edge of ``ring_clk`` after
  ``rst_n`` falls, one edge later than in releases 1.7 and 1.8.

In release 1.7 the core keeps its configuration acknowledge through a core reset but does not
take the standing request again, and waits for the copy: after a core reset just after a
configuration transfer, ``hist_tready`` rises up to 64 cycles of ``clk`` after the release and
``STATUS`` bit 0 reads set up to the eleventh rising edge of ``ring_clk`` after it.

Release 1.0
-----------

Release 1.0 is the same design without the echo limit. In it:

* address 0x03 is unknown, so a read returns data 0 and a write changes nothing, both with
  status 2;
* every zone sends up to four echoes, and ``echo_tdata[63:57]`` is always zero;
* the configuration that crosses to the core is gain and offset alone.

A release 1.0 echo stream is the release 1.1 stream with L = 4, so firmware that never writes
``ECHO_LIMIT`` sees no difference between the two.

