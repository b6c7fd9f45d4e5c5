.. ====================================================================
.. interface.rst  Brioude-FME interface specification
.. ====================================================================

=====================================
Brioude-FME interface specification
=====================================

1 Ports
=======

Every input of the ``clk`` domain goes straight to a flop, and every
output comes from a flop. There is no combinational path from an input
to an output. The table below lists the ports.

================  =====  =====  ======  =====  ===============================
Port              Dir    Width  Clock   Edge   Function
================  =====  =====  ======  =====  ===============================
clk               in     1              north  Core clock, 889 ps
rst_n             in     1              north  Core reset, active low
s_win_tvalid      in     1      clk     west   Window beat valid
s_win_tready      out    1      clk     west   Window beat accepted
s_win_tdata       in     64     clk     west   Window beat, six samples
s_win_tlast       in     1      clk     west   Last beat of a window
s_src_tvalid      in     1      clk     west   Source beat valid
s_src_tready      out    1      clk     west   Source beat accepted
s_src_tdata       in     40     clk     west   Source beat, four samples
s_src_tlast       in     1      clk     west   Last beat of a source block
desc_valid        in     1      clk     west   Descriptor valid
desc_ready        out    1      clk     west   Descriptor accepted
desc_data         in     128    clk     west   Descriptor
res_valid         out    1      clk     east   Result valid
res_ready         in     1      clk     east   Result accepted
res_data          out    64     clk     east   Result
pclk              in     1              north  APB clock, 10 ns
presetn           in     1              north  APB reset, active low
apb_psel          in     1      pclk    north  APB select
apb_penable       in     1      pclk    north  APB enable
apb_pwrite        in     1      pclk    north  APB write
apb_paddr         in     12     pclk    north  APB byte address
apb_pwdata        in     32     pclk    north  APB write data
apb_prdata        out    32     pclk    north  APB read data
apb_pready        out    1      pclk    north  APB ready
apb_pslverr       out    1      pclk    north  APB error
scan_en           in     1              south  Scan shift enable
test_mode         in     1              south  Reset bypass for test
scan_in           in     16             south  Scan chain inputs
scan_out          out    16             south  Scan chain outputs
================  =====  =====  ======  =====  ===============================

A transfer on a stream, descriptor or result port completes on a rising
edge of ``clk`` at which valid and ready are both high. Valid must stay
high, with its data stable, until the transfer completes.

``scan_en`` and ``test_mode`` must be held low in functional operation.
``scan_out`` carries chain data only while ``scan_en`` is high, and must
not be read otherwise.

2 Streams
=========

2.1 Window
----------

A window is 24 x 24 samples, rows and columns -4..19 around the block's
integer position, already padded at frame edges. It is sent row by row,
top first, as 96 beats of six samples. Beat ``n`` holds row ``n / 4 - 4``
and columns ``6 * (n % 4) - 4`` to ``6 * (n % 4) + 1``. Sample ``j`` of a
beat is in bits ``10 * j + 9 .. 10 * j``, and bits 63..60 are ignored.
``s_win_tlast`` is high on beat 95 alone.

2.2 Source
----------

A source block is 16 x 16 samples sent as 64 beats of four samples, row
by row, top first. Beat ``n`` holds row ``n / 4`` and columns
``4 * (n % 4)`` to ``4 * (n % 4) + 3``, sample ``j`` in bits
``10 * j + 9 .. 10 * j``. ``s_src_tlast`` is high on beat 63 alone.

2.3 Framing
-----------

Beats are counted from zero after a core reset and after the end of each
packet. The outcome of each framing case is as follows.

=======================================  ==========================================
Case                                     Outcome
=======================================  ==========================================
tlast on the last beat                   Packet complete
tlast early, on beat k                   Packet ends at beat k with a framing error
No tlast on the last beat                Packet ends there with a framing error, and later beats are dropped up to and including the next tlast
=======================================  ==========================================

A packet with a framing error still fills its buffer and pairs with a
descriptor, and that block is malformed.

A packet of the right length that lacks only its tlast takes the
producer's next packet with it, whose beats are dropped. A packet of the
right length with an extra tlast inside it becomes two packets. Either
case leaves the stream out of step with the descriptors, and every later
block is searched with another block's window or source until a core
reset. After an extra tlast, the rest of the split packet is a short
packet that ends with a framing error, so only the block that takes it
also returns the error bit. When six blocks are sent with such an
error in the second, three later results are for another block's data,
and with a lost tlast the sixth descriptor gets no result. After a
framing error, shown by the error bit of the result and by win_err or
src_err in STATUS, the core must be reset and the producers restarted at
a common block boundary (section 7.1).

Each stream has two buffers, so the next window and source load while a
block is searched. A block releases its window and source buffers when
its result is loaded. ``tready`` falls once two whole packets of the
stream have been taken and not yet released by their blocks, so at most
192 window beats and 128 source beats are taken ahead of their
descriptors.

3 Descriptor
============

The descriptor holds these fields.

===========  =============  ==========================================================
Bits         Field          Meaning
===========  =============  ==========================================================
15:0         mv_col         Integer vector, column, eighth samples, signed, low 3 bits 0
31:16        mv_row         Integer vector, row
47:32        p0_col         Predictor 0, column, eighth samples, signed
63:48        p0_row         Predictor 0, row
79:64        p1_col         Predictor 1, column
95:80        p1_row         Predictor 1, row
97:96        filt_x         Horizontal kernel set: 0 regular, 1 smooth, 2 sharp, 3 reserved
99:98        filt_y         Vertical kernel set
115:100      lambda         Lambda, unsigned
116          use_def        1: use LAMBDA_DEFAULT in place of lambda
124:117      tag            Returned with the result
125          quarter_only   1: end the search after the quarter-sample precision
127:126      (none)         Ignored
===========  =============  ==========================================================

``quarter_only`` is for frames that do not allow high-precision motion
vectors (design specification, section 2.2). The predictors should then
be rounded to quarter samples before they are written, as AV1's motion
vector prediction process rounds them, because the unit uses them as
given. The bit is not checked for the malformed test, and a malformed
block's result is the same with either value. The field is read from
release 1.2 on. Releases 1.1 and 1.1.1 ignore bit 125, so a producer
written for them must clear the bit, or its blocks will end after the
quarter-sample precision on release 1.2.

The descriptor port holds a two-entry queue. ``desc_ready`` is low while
it is full. A descriptor leaves the queue when its block starts.

4 Result
========

The result holds these fields.

=======  ========  ===============================================
Bits     Field     Meaning
=======  ========  ===============================================
15:0     mv_col    Best vector, column, eighth samples
31:16    mv_row    Best vector, row
54:32    cost      Cost of the best vector
62:55    tag       The descriptor's tag
63       error     The block was malformed
=======  ========  ===============================================

The result register loads whenever it is empty or its result is being
taken, whatever ``res_ready`` was before. The consumer can therefore wait
for ``res_valid`` before raising ``res_ready``. ``res_valid`` and
``res_data`` hold until the transfer completes.

5 Pairing and order
===================

Windows, sources and descriptors are paired by order alone: the n-th
descriptor since a core reset is searched with the n-th window and the
n-th source. Results leave in descriptor order. The streams and the
descriptor port are independent, and their beats may arrive in any
order relative to each other.

6 APB registers
===============

6.1 Map
-------

Every register is 32 bits wide, at a word address. Unused bits read 0.

==========  ================  ======  ===========================================
Address     Register          Access  Content
==========  ================  ======  ===========================================
000h-07Ch   RATE_ROW[0..31]   RW      Bits 7:0, entry ``(address >> 2)``
080h-0FCh   RATE_COL[0..31]   RW      Bits 7:0, entry ``(address >> 2) - 32``
100h        LAMBDA_DEFAULT    RW      Bits 15:0
104h        STATUS            R/W1C   See below
==========  ================  ======  ===========================================

=====  ===========  ==============================================================
Bit    Name         Meaning
=====  ===========  ==============================================================
0      win_err      A window packet had a framing error (sticky), set when the
                    packet ends, even before a descriptor pairs with it
1      src_err      A source packet had a framing error (sticky), set when the
                    packet ends, even before a descriptor pairs with it
2      desc_err     A descriptor was malformed (sticky), set when its block
                    starts
8      busy         A block is in progress (read only), from its start until its
                    result is loaded, for a malformed block too and while the
                    result waits for the result register
=====  ===========  ==============================================================

Writing 1 to a sticky bit clears it. The tables and LAMBDA_DEFAULT have
no reset value and must be written before the first descriptor.

6.2 Transfers
-------------

The slave takes a transfer from PSEL in its setup phase and answers in
the access phase, so it does not read PENABLE. Every access to a
register crosses to the ``clk`` domain and waits for it, so PREADY is
low for several ``pclk`` cycles. An access to an
address outside the map, or with PADDR bits 1..0 not zero, gets PSLVERR
at once and changes nothing. Section 7.2 gives the exception just after
an APB reset.

A write to a table or to LAMBDA_DEFAULT is applied only between two
blocks. PREADY waits until it has been applied, so a block is never
costed with a table that changes under it. A block that was about to
start waits one cycle for the write. A write to STATUS and every read are
served at once.

6.3 Writes against block boundaries
-----------------------------------

A table write that arrives while a block is in progress is applied after
that block's result is loaded and before the next block starts. A write
that reaches the core in the same cycle as a block start is applied
after that block. No block sees part of a write.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` low, held for at least three ``clk`` cycles, resets the core
domain. It clears the search, the descriptor queue, both buffers of each
stream, the H-row tags, the STATUS sticky bits and the result register.
It leaves the rate tables and LAMBDA_DEFAULT as they were.
``s_win_tready``, ``s_src_tready``, ``desc_ready`` and ``res_valid`` are
low at every ``clk`` edge from the fourth after ``rst_n`` falls through
the third after it rises, both included, so the first transfer after a
core reset can complete on the fourth edge after ``rst_n`` rises. These
outputs fall one cycle before the logic behind them is reset, so a
transfer on the third edge after ``rst_n`` falls is taken normally and
then lost with the reset.

After a core reset the producers must restart at a common block
boundary: the first window, source and descriptor sent afterwards belong
to one block. Beats of a packet that was partly sent before the reset
form a short packet, which ends with a framing error at its tlast.

An APB access during a core reset gets PSLVERR at once and writes
nothing, if the APB side sees the reset before it starts the access. The
APB side's view of the core reset lags the core by up to three ``pclk``
cycles.

An access already started when the core reset arrives completes
normally, during the reset or after it. The core takes the request once,
because a core reset does not clear a request that the core has seen,
and its acknowledge and read data hold until the APB side has taken
them. A read returns the register as it stood on the ``clk`` edge at
which the core took the request. For STATUS that is its value before the
reset, or with the sticky bits and ``busy`` cleared if the reset had
acted by then. A read whose PREADY rises less than two ``pclk`` cycles
after ``rst_n`` falls always returns the value from before the reset. A
write is applied once, a table write during the reset too.

7.2 APB reset
-------------

``presetn`` low, held for at least three ``pclk`` cycles, resets the APB
slave and, through a synchronizer in the core, the core half of its
handshake. It abandons an access in progress, which may or may not have
been applied, and does not disturb the search. After the reset the APB
side starts no access until it has seen the acknowledge low for two
cycles. While the APB slave is in reset, PREADY is low.

At power-up each reset pin needs only its own minimum, in any order and
overlap of the two, whatever state the flops power up in.

The slave is still in reset on the first ``pclk`` edge after ``presetn``
rises. An access set up on that edge that gets PSLVERR gets it one cycle
late, not at once as section 6.2 gives. The slave takes a register
access no earlier than the fifth ``pclk`` edge after ``presetn`` rises,
so one set up on the first, second or third edge waits three, two or one
cycle longer than usual.
