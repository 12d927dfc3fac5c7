Interferer hypothesis tester: interface
=======================================

Every port is synchronous to ``clk`` unless the table says otherwise. Streams use
valid and ready, and a beat moves on a rising edge of ``clk`` where both are
high. A source holds a beat, with valid high and every field unchanged, until
it is taken. The arithmetic, the test and the rules behind these ports are in
the specification (*Interferer hypothesis tester*).

Ports
-----

======================  =====  =====  =========  ==============================================
Port                    Dir    Width  Edge       Meaning
======================  =====  =====  =========  ==============================================
``clk``                 in     1      west       core clock, 909 ps
``rst_n``               in     1      west       core reset, active low, synchronized inside
``smp_valid``           in     1      west       sample beat offered
``smp_ready``           out    1      west       sample beat taken
``smp_first``           in     1      west       first beat of an RB
``smp_tag``             in     8      west       RB sequence number, on every beat
``smp_data``            in     128    west       one RE: antenna a I in [32a+15:32a], Q above
``chn_valid``           in     1      west       channel beat offered
``chn_ready``           out    1      west       channel beat taken
``chn_first``           in     1      west       first beat of an RB
``chn_tag``             in     8      west       RB sequence number, on every beat
``chn_data``            in     128    west       one column of a record, packed as a sample
``dec_valid``           out    1      south      decision offered
``dec_ready``           in     1      south      decision taken
``dec_data``            out    32     south      decision, below
``ring_clk``            in     1      north      ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``          in     1      north      ring reset, active low, synchronized inside
``ring_in_valid``       in     1      north      ring word valid, on ``ring_clk``
``ring_in_data``        in     32     north      ring word, on ``ring_clk``
``ring_out_valid``      out    1      north      forwarded ring word valid, on ``ring_clk``
``ring_out_data``       out    32     north      forwarded ring word, on ``ring_clk``
``test_mode``           in     1      west       bypasses the reset synchronizers
``scan_en``             in     1      west       scan shift enable
``scan_in``             in     9      west       scan chain inputs (chain 8 on ``ring_clk``)
``scan_out``            out    9      west       scan chain outputs
======================  =====  =====  =========  ==============================================

North means the north edge of the west arm. The ports are tied off in the RTL
where scan is inserted later: ``scan_out`` is 0 until the chains are stitched.

Input delays are 365 ps on both streams and 455 ps on ``dec_ready`` against
``clk``, and 4.5 ns on the ring against ``ring_clk``. Output delays are the same.
Every stream input is registered before any logic, and ``smp_ready``,
``chn_ready`` and ``dec_valid`` come from registers through one AND gate with the
synchronized reset.

At power-up both resets are asserted, and they can be released in either order
or together. A core that leaves reset first waits for 48 cycles of a low
acknowledge, raises its request and holds it until the ring leaves reset and
answers with the default set. Before the ring's reset has cleared its registers
the acknowledge can have any value. A high acknowledge only delays the request,
because the ring lowers it as soon as it sees no request.

A four-state simulation cannot follow a core that leaves reset before the ring's
registers have cleared, because the quiet count starts from an unknown
acknowledge and never becomes known again. Where the netlist's four-state reset
simulation releases ``rst_n`` first at power-up, it therefore holds the
acknowledge high until the ring's reset has cleared it. In the
other orders it holds both resets until then. Simulations from random register
and memory contents also cover the earlier release, with the acknowledge drawn
like the rest of the start state. After the first pull, the four-state
simulation in every order and the random-start runs that release ``rst_n`` first
send RBs on both streams, and every decision must equal the reference model's,
bit for bit.

Decision word
-------------

=========  =========  =========================================================
Bits       Field      Value
=========  =========  =========================================================
[7:0]      tag        the RB's tag
[9:8]      rank       0 none, 1, 2
[11:10]    precoder   precoder index p within the rank (0 for none)
[13:12]    mod        0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM (0 for none)
[19:14]    res        REs used, 1 to 48
[21:20]    reason     1 lead, 2 single, 3 limit
[31:22]    margin     min((second - best) >> 6, 1023)
=========  =========  =========================================================

Decisions can follow each other on consecutive cycles. Once ``dec_valid`` is
high, it stays high and ``dec_data`` stays unchanged until the cycle in which
``dec_ready`` is high, in which the decision is taken. Only ``rst_n`` withdraws
an offered decision, and the decision is then lost.

A held decision stops nothing at once. The other contexts of its bank go on
testing, and ingest goes on filling the other bank. The streams stop at an RB
boundary, with ready low at the next first beat, when the filling bank is full
(ten RBs). If the held decision is the last of its bank, they stop as soon as
the filling bank holds one complete RB, because every RB of the working bank
has then retired (see the specification, section Banks and contexts). They go
on once the bank's last decision has been taken and the banks have swapped.

Ring
----

A ring word is ``{write, address[6:0], data[23:0]}``. The block registers every
word and forwards it on ``ring_out_*`` one ``ring_clk`` cycle later. A write to one
of its addresses updates the register. A read of one of its addresses is
forwarded with ``data`` replaced by the register's value. Other words pass
unchanged.

=======  ========  ======  ==========  =======================================================================
Addr     Name      Access  Reset       Content
=======  ========  ======  ==========  =======================================================================
0x10     PRUNE     RW      0x001000    T_prune, 24 bits (shadow)
0x11     STOP      RW      0x000800    T_stop, 24 bits (shadow)
0x12     NOISE     RW      0x000000    [15:0] E|n|^2 of one antenna's complex noise sample, over 2^16 (shadow)
0x13     CTRL      RW      0x000001    [0] enable (shadow)
0x14     COMMIT    W       none        any write copies all four shadows to the active set
0x15     ERRORS    R       0x000000    [15:0] framing errors, as of the latest pull
=======  ========  ======  ==========  =======================================================================

Reads of PRUNE to CTRL return the shadow value, reads of COMMIT return 0. Bits
that the table does not define read 0, and writes to them are ignored. The
active set has the same reset values as the shadows. ``ring_rst_n`` resets both,
and ERRORS.

Where requests meet
-------------------

================================================  =============================================
Case                                              Outcome
================================================  =============================================
ring write or COMMIT during a pull                the transfer register holds the active set as
                                                  it was when the ring saw the request; a COMMIT
                                                  in that window reaches the core at the next
                                                  pull
``ring_rst_n`` during a pull                      the acknowledge falls, the transfer register
                                                  keeps its value, the core completes the pull
                                                  with it and the next pull brings the defaults
``rst_n`` during a pull                           the core drops the pull, waits for the
                                                  acknowledge to fall, and pulls again
survivor read and write of one row in one cycle   never happens: a context reads a row at least
                                                  one cycle after its write, and rows of other
                                                  contexts are disjoint
two groups' writes to one survivor macro          never happens: a group is held back until its
                                                  write window is free
stream beats during a pending swap                no RB starts; both streams finish the RB they
                                                  are in and then wait with ready low at the
                                                  next first beat
decisions under back-pressure, ten contexts busy  a finished context waits in its slot; contexts
                                                  go on testing; the next swap waits until every
                                                  decision of the bank has left
first beats whose tags differ                     the older RB is dropped; the newer one waits
================================================  =============================================
