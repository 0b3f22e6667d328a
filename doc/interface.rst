.. ------------------------------------------------------------------
.. interface.rst
.. Kasolite-RAS ports, registers and request ordering
.. ------------------------------------------------------------------

=============================
Kasolite-RAS interface
=============================

1 Ports
=======

All ports are listed in the table below. Every link, strobe and beam port
meets a register directly, and ``trap_ready`` comes from a register.

================= ===== ====== ========= ===== =================================================
Port              Dir   Width  Clock     Edge  Function
================= ===== ====== ========= ===== =================================================
clk_core          in    1      -         west  core clock, 7.52 ns
clk_axi           in    1      -         west  configuration clock, 15.04 ns, clk_core / 2
rst_core_n        in    1      async     west  core reset, active low
rst_axi_n         in    1      async     west  configuration reset, active low
trap_valid        in    1      clk_core  west  link word valid
trap_ready        out   1      clk_core  west  link word accepted
trap_data         in    128    clk_core  west  link word (specification, section 2)
scan_start        in    1      clk_core  west  pass strobe, one cycle high
beam_valid        out   1      clk_core  east  beam word valid
beam_data         out   48     clk_core  east  lane k in bits 6k+5 to 6k
axi_awaddr        in    12     clk_axi   north write address
axi_awvalid       in    1      clk_axi   north
axi_awready       out   1      clk_axi   north
axi_wdata         in    32     clk_axi   north
axi_wstrb         in    4      clk_axi   north
axi_wvalid        in    1      clk_axi   north
axi_wready        out   1      clk_axi   north
axi_bresp         out   2      clk_axi   north 0 OKAY, 2 SLVERR
axi_bvalid        out   1      clk_axi   north
axi_bready        in    1      clk_axi   north
axi_araddr        in    12     clk_axi   north read address
axi_arvalid       in    1      clk_axi   north
axi_arready       out   1      clk_axi   north
axi_rdata         out   32     clk_axi   north
axi_rresp         out   2      clk_axi   north 0 OKAY, 2 SLVERR
axi_rvalid        out   1      clk_axi   north
axi_rready        in    1      clk_axi   north
irq               out   1      clk_axi   north interrupt, active high, level
dft_se            in    1      -         west  scan enable, 0 in func
dft_tm            in    1      -         west  test mode, 0 in func
dft_si            in    8      both      west  scan inputs, chain 7 on clk_axi
dft_so            out   8      both      west  scan outputs, tied low before insertion
================= ===== ====== ========= ===== =================================================

1.1 Link
--------

A word transfers at a rising edge of ``clk_core`` with ``trap_valid`` and
``trap_ready`` both high. ``trap_valid`` may rise at any time and must
then stay high, with ``trap_data`` unchanged, until the transfer.
``trap_ready`` can fall without a transfer. The two-entry skid buffer lets
``trap_ready`` stay high at full rate while the walker takes one word per
cycle.

1.2 Strobe and beam output
--------------------------

``scan_start`` is sampled at every rising edge of ``clk_core``. Each cycle
in which it is high is a strobe (specification, section 6.1). The first
beam word of a pass follows the strobe by exactly 9 cycles, and the 512
words of a pass come in consecutive cycles with ``beam_valid`` high. In a
forward pass the words are columns 0 to 511, and in a reverse pass columns
511 to 0. ``beam_data`` is 0 while ``beam_valid`` is low. In release 1.1,
the word of a blanked beam is also 0 while ``beam_valid`` is high
(section 2.3).

1.3 AXI4-Lite
-------------

The slave accepts one write and one read at a time. ``axi_awready`` and
``axi_wready`` are high while the slave holds no write address and no write
data respectively, so address and data may come in either order or
together. A write is taken up when both are held and no write response is
waiting. A register write is performed, and the held address and data of
every write are released, at the ``clk_axi`` edge at which ``axi_bvalid``
rises. A gain write is performed by the core one or two ``clk_core``
cycles before that edge, at the edge at which the core raises its
acknowledge. ``axi_arready`` is high while no read is in progress. For a
register read, ``axi_rvalid`` rises at the edge that takes the address,
and the data is the register's value just before that edge, which for the
core's registers is their value in the last ``clk_core`` cycle before it.
For the gain window, ``axi_rvalid`` rises after the core's acknowledge.
Address bits 1 and 0 are ignored.
Every ready and valid output is low while ``rst_axi_n`` is low and rises
no earlier than the second edge of ``clk_axi`` after its release.

2 Registers
===========

The register map is given below. Every register is 32 bits. Bits not
listed read 0 and ignore writes. Writes other than those of
``RENDER_MAX`` honour ``axi_wstrb``. Reads of an unmapped address return 0
with OKAY, and writes to one are ignored with OKAY.

====== =================== ====== ========== ==================================================
Offset Name                Access Reset      Fields
====== =================== ====== ========== ==================================================
0x000  ID                  RO     0x4B524153 block identifier
0x004  CTRL                W      0          bit 0 STRIPE_START: write 1 to clear the edge column
                                             while no pass plays (specification, section 6.3),
                                             reads 0
0x008  PASS_ORDER          RW     0xE4       position i plays pass bits 2i+1:2i
0x00C  PASS_DIR            RW     0          bit p = 1: pass p plays from column 511
0x010  PASS_CFG0           RW     0          bits 3:0 offset f, 5:4 dither px, 7:6 dither py
0x014  PASS_CFG1           RW     0          as PASS_CFG0, for pass 1
0x018  PASS_CFG2           RW     0          for pass 2
0x01C  PASS_CFG3           RW     0          for pass 3
0x020  STATUS              RO     -          bits 3b+2:3b state of buffer b (specification,
                                             section 5.1), bit 12 a pass is reading, bit 13
                                             core in reset
0x024  EVENTS              W1C    0          bit 0 UNDERRUN, 1 STROBE, 2 DROP, 3 SEGMENT
0x028  IRQ_ENABLE          RW     0          bits 3:0, one per event
0x02C  UNDERRUNS           RO     0          strobes that found no segment
0x030  STROBE_ERRORS       RO     0          strobes ignored during a pass
0x034  DROP_COUNT          RO     0          malformed commands dropped
0x038  SEGMENTS            RO     0          segments that reached FULL, wraps at 65,536
0x03C  RENDER_LAST         RO     0          render cycles of the last segment
0x040  RENDER_MAX          RO/W   0          largest render cycles; any write clears it,
                                             whatever axi_wstrb
0x044  BEAM_BLANK          RW     0, 0xFF    bits 7:0, bit k = 1 blanks beam k (release 1.1); resets
                                             to 0xFF in release 1.3
0x800  GAIN                RW     -          gain window, 0x800 + 8w + 4h, see section 2.2
====== =================== ====== ========== ==================================================

``UNDERRUNS``, ``STROBE_ERRORS``, ``DROP_COUNT``, ``RENDER_LAST`` and
``RENDER_MAX`` saturate at 65,535.
``EVENTS``, the counters and ``RENDER_LAST`` and ``RENDER_MAX`` belong to
the core and are cleared by ``rst_core_n``. The other writable registers
belong to the AXI side and are cleared by ``rst_axi_n``. ``irq`` is high
while any bit of ``EVENTS`` and the same bit of ``IRQ_ENABLE`` are both 1.
``BEAM_BLANK`` is new in release 1.1. Release 1.0 has no register at
0x044, which there reads 0 and ignores writes like any unmapped address.

2.1 Events
----------

SEGMENT is set when a buffer enters FULL, UNDERRUN and STROBE as in the
specification, section 6.1, and DROP when a malformed command is dropped.
A write of 1 to a bit of ``EVENTS`` clears it. The clear acts at the first
``clk_core`` edge after the ``clk_axi`` edge at which ``axi_bvalid`` rises,
and an event set at that edge or later stays set, so ``UNDERRUN`` or
``STROBE`` of a strobe sampled at or after the edge of ``axi_bvalid`` stays
set.

2.2 Gain window
---------------

Word w (0 to 255) of the gain memory is reached at offset 0x800 + 8w for
bytes 0 to 3 (beams 0 to 3) and 0x800 + 8w + 4 for bytes 4 to 7 (beams 4
to 7). Word w holds pass ``w >> 6`` and zone ``w & 63``. A write changes
the bytes whose strobes are set. The response is OKAY unless the core
reset refuses the access. The core is in reset, as ``STATUS`` bit 13
shows, while its clocked reset holds, until the fourth ``clk_core`` edge
after ``rst_core_n`` rises.

A gain read ends with SLVERR, and has no effect, when the core is in reset
in the last ``clk_core`` cycle before the ``clk_axi`` edge that takes its
address. A gain write does so when the core is in reset in the last
``clk_core`` cycle before the ``clk_axi`` edge that follows the one at
which its address and data are both held with no write response waiting.

2.3 Beam blanking
-----------------

``BEAM_BLANK`` is a pass setting of release 1.1 (specification, section
6.6). Lane k presents 0 for every word of a pass that latched bit k as 1,
and ``beam_valid`` and the other lanes are unchanged. A read returns the
register, not the mask of the pass in play. The field lies in byte 0, so a
write with ``axi_wstrb[0]`` low leaves the register as it is.

The reset value is 0 in releases 1.1 and 1.2 and 0xFF in release 1.3. In
release 1.3 every beam is therefore blanked after an AXI reset, and
software must write ``BEAM_BLANK`` after every AXI reset before it
exposes. This is the one change of behaviour of release 1.3 at the ports
and registers.

3 Requests that meet
====================

The outcome of each case in which two requests meet on one address or
resource is given in the table below.

=========================================================== ==========================================================
Case                                                        Outcome
=========================================================== ==========================================================
AXI read and write of one register performed in one cycle   the read returns the value before the write
AXI read and write of the gain window pending together      the read is sent to the core first
configuration write and play-out read of one gain word      the play-out read returns the old word, and the write is
in one cycle                                                performed in the next free cycle
strobe sampled at edge 0 as a buffer enters FULL            a buffer FULL after edge 0 is seen, and one that becomes
                                                            FULL at edge 1 or later is not, so the strobe then
                                                            underruns unless the segment in OUTPUT has positions
                                                            left (specification, section 6.1)
strobe while a pass reads columns                           ignored, counted in STROBE_ERRORS
strobe with no segment ready                                underrun, counted in UNDERRUNS, no beam words
segment end with no EMPTY buffer                            waits with the link stalled, nothing is lost
reserved command code, or sides out of order or beyond      dropped, counted in DROP_COUNT
the segment
write of PASS_ORDER or PASS_DIR between strobes of one      takes effect at the next segment's first strobe
segment
write of PASS_CFGp during pass p                            takes effect at the next strobe that plays pass p
event set at the edge at which an EVENTS clear acts         the event stays set (section 2.1)
gain access refused by the core reset                       SLVERR, no effect, checked as given in section 2.2
gain access outstanding when the core reset begins          SLVERR, the word holds its old or its new value
write whose address and data are held when rst_axi_n        may be performed until the clocked AXI reset is
falls                                                       asserted, on any register or the gain window, and its
                                                            response is not given
write presented while rst_axi_n is low, before the clocked  can be taken and performed inside the block although
AXI reset is asserted                                       the ready outputs are low, and is performed again when
                                                            it is taken after the release
AXI access in the first cycle after rst_axi_n rises         waits for ready, then completes normally
link word in the first cycle after rst_core_n rises         waits for trap_ready, then is accepted and rendered
strobe in the first four cycles after rst_core_n rises      lost and not counted, because the clocked reset still
                                                            holds the strobe register
=========================================================== ==========================================================

3.1 Beam blanking
-----------------

The mask that a pass gets is the value of ``BEAM_BLANK`` at the
``clk_core`` edge that latches the pass settings, which is the edge after
the one that samples the strobe (specification, section 6.2). A write
changes ``BEAM_BLANK`` at the ``clk_axi`` edge at which ``axi_bvalid``
rises, and ``clk_axi`` edges fall on every other ``clk_core`` edge. A pass
therefore gets a write when the register changes at or before the edge
that samples its strobe, and the next pass that starts gets it otherwise.

The cases of release 1.1 are given in the table below. Edges are counted
in cycles of ``clk_core`` from edge 0, at which the strobe is sampled, and
the change is the edge at which ``BEAM_BLANK`` takes the written value.
Every write in the table is a write of ``BEAM_BLANK``, and a strobe is
named by the edge that samples it.

=========================================================== ==========================================================
Case                                                        Outcome
=========================================================== ==========================================================
strobe at a clk_axi edge, change at edge 0 or earlier       the pass gets the new value, because edge 1 is no clk_axi
                                                            edge and follows the change
strobe at a clk_axi edge, change at edge 2 or later         the next pass gets the new value
strobe between clk_axi edges, change at edge -1 or earlier  the pass gets the new value
strobe between clk_axi edges, change at edge 1 or later     the next pass gets the new value, because the latch at
                                                            edge 1 takes the value from before that edge
write performed in the clk_axi cycle of the strobe          the pass gets the new value when scan_start is high in
                                                            the second clk_core cycle of that clk_axi cycle, and the
                                                            next pass when it is high in the first
write while a pass plays                                    the pass keeps its mask, and the next pass that starts
                                                            gets the new value
strobe ignored or underrun                                  no mask changes
write while rst_axi_n is low                                not accepted at the port, because the ready outputs are
                                                            low (section 1.3), so the write waits and completes
                                                            after the release (section 3)
write accepted before rst_axi_n falls                       can still be performed (section 3), and the clocked AXI
                                                            reset then returns BEAM_BLANK to its reset value (0, or
                                                            0xFF in release 1.3), so a pass that starts in between
                                                            can latch the written value
write in the first cycle after rst_axi_n rises              waits for ready, then completes normally
write while only rst_core_n is low                          completes with OKAY, because the register lives on
                                                            clk_axi, and the first pass after the reset gets the
                                                            new value
write in the first cycle after rst_core_n rises             completes normally, and the next pass that starts gets
                                                            the new value
read of BEAM_BLANK                                          bits 7:0 return the register and bits 31:8 read 0, and a
                                                            read performed in the cycle of a write returns the value
                                                            before the write
=========================================================== ==========================================================
