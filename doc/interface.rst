Muscatel-PPMD interface
=======================

This description gives what you see at the ports and registers of ``ppmd``. Together with the decoding
rules of the specification it is complete enough to verify the block from.

Ports
-----

===================== ===== ===== ======= =====================================================
port                  dir   width clock   function
===================== ===== ===== ======= =====================================================
``clk``               in    1             core clock, 75 MHz
``aclk``              in    1             register port clock, ``clk`` divided by two
``rst_n``             in    1             reset, asserted low asynchronously
``slot_data``         in    64    clk     sixteen 4-bit counts, slot ``s`` in bits ``4s+3..4s``
``slot_valid``        in    1     clk     beat valid
``slot_last``         in    1     clk     beat is symbol 255 of a codeword
``slot_ready``        out   1     clk     beat accepted when high with ``slot_valid``
``dec_data``          out   32    clk     decoded information bits
``dec_valid``         out   1     clk     beat valid
``dec_last``          out   1     clk     beat 15 of a codeword
``dec_ready``         in    1     clk     beat taken when high with ``dec_valid``
``s_axi_awaddr``      in    8     aclk    write address
``s_axi_awprot``      in    3     aclk    ignored
``s_axi_awvalid``     in    1     aclk
``s_axi_awready``     out   1     aclk
``s_axi_wdata``       in    32    aclk
``s_axi_wstrb``       in    4     aclk    byte enables
``s_axi_wvalid``      in    1     aclk
``s_axi_wready``      out   1     aclk
``s_axi_bresp``       out   2     aclk    always 0 (OKAY)
``s_axi_bvalid``      out   1     aclk
``s_axi_bready``      in    1     aclk
``s_axi_araddr``      in    8     aclk    read address
``s_axi_arprot``      in    3     aclk    ignored
``s_axi_arvalid``     in    1     aclk
``s_axi_arready``     out   1     aclk
``s_axi_rdata``       out   32    aclk
``s_axi_rresp``       out   2     aclk    always 0 (OKAY)
``s_axi_rvalid``      out   1     aclk
``s_axi_rready``      in    1     aclk
``irq``               out   1     aclk    interrupt, active high, level
``test_mode``         in    1             scan test: opens clock gates, bypasses reset synchronizers
``scan_en``           in    1             scan shift enable
``scan_in``           in    8             scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``aclk``)
``scan_out``          out   8             scan chain outputs
===================== ===== ===== ======= =====================================================

In functional use ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is driven low in the RTL,
and the chains are stitched after placement. In functional use each ``scan_out`` bit then shows the
last flop of its chain, which carries no defined value, so you should ignore it outside scan test.

Streams
-------

Both streams follow the usual valid/ready rules: a beat moves in a cycle where valid and ready are both
high, and a source that raised valid holds the beat until it moves. ``slot_ready`` leaves a register.
It is high while the ports are open and the slot buffer being filled is free, or while a malformed
codeword is being discarded. ``dec_valid``, ``dec_data`` and ``dec_last`` leave registers.
``dec_ready`` may change in any cycle.

The block holds ``slot_ready`` low during reset and while both slot buffers are waiting for decoding.
Because ``slot_ready`` is registered, up to two beats after the beat that fills the second buffer are
still taken into a two-entry skid buffer, and they are kept until a buffer is free.
Framing follows the specification's slot stream rules: the block needs no gap between codewords and
recovers alignment at the next ``slot_last``.

Each codeword gives exactly 16 beats on the decoded stream, in the order in which the codewords
arrived. A codeword discarded for its framing gives none. A reset during the output of a codeword ends
its beats at once, without ``dec_last``.

Register port
-------------

The port is an AXI4-Lite slave on ``aclk`` with 8-bit byte addresses. Registers are 32 bits wide at
word-aligned addresses. The two low address bits are ignored. Only ``s_axi_wstrb[0]`` is used: a write
changes a register only when it is 1, since every writable field lies in byte 0. A read of an address
with no register returns 0, and a write to it has no effect. Every response is OKAY.

Transfers
~~~~~~~~~

* Writes: the block raises ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle, and only in
  a cycle in which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and no write response is
  waiting. The write takes effect at that edge. ``s_axi_bvalid`` rises in the next cycle and stays high
  until ``s_axi_bready``.
* Reads: the block raises ``s_axi_arready`` for one cycle, and only in a cycle with ``s_axi_arvalid``
  high and no read data waiting. The register is sampled at that edge, and ``s_axi_rvalid`` rises in
  the next cycle with the data and holds until ``s_axi_rready``.
* A ready output rises two ``aclk`` cycles after the last of the valid inputs that it answers rose, or
  one ``aclk`` cycle after the previous response of its channel moved, whichever is later.
* One write and one read can be outstanding at a time. When a read and a write are accepted at the same
  edge, the read returns the value from before the write.
* A ``SCALE`` write that takes effect at the edge where the slot writer accepts symbol 0 of a codeword
  is not seen by that codeword, which keeps the old scale. An ``ITER_LIMIT`` write at the edge where
  decoding of a codeword starts is likewise not seen by that codeword. Decoding starts at the latest
  of three ``clk`` edges: the second after the codeword's last beat is accepted, the first after the
  previous codeword finishes, and the second after the output unit frees the codeword's posterior
  region (specification, Controller).
  ``STATUS.BUSY`` is set from the first ``aclk`` edge after the start.
* No ready output is high while either clock domain is in reset.

Registers
~~~~~~~~~

====== =============== ====== ============ ======================================================
offset name            access reset        fields
====== =============== ====== ============ ======================================================
0x00   ``ID``          RO     0x50504D44   block identifier
0x04   ``SCALE``       RW     0x00000030   [7:0] slot metric scale, Q4.4
0x08   ``ITER_LIMIT``  RW     0x0000000A   [3:0] global iteration limit, 1 to 10
0x0C   ``STATUS``      RO     0x00000000   see below
0x10   ``IRQ_STATUS``  W1C    0x00000000   [0] codeword done; [1] reserved, reads 0
0x14   ``IRQ_ENABLE``  RW     0x00000000   [0] enable of codeword done; [1] reserved, reads 0
0x18   ``COUNTS``      RO     0x00000000   [15:0] codewords finished; [31:16] framing errors
====== =============== ====== ============ ======================================================

Bits that the tables do not list read 0, and writes to them have no effect, apart from ``ITER_LIMIT``
bits 7:4, which the limit clamp below reads.

A write to ``ITER_LIMIT`` takes ``s_axi_wdata[7:0]`` as the limit, with 0 taken as 1 and any value
above 10 as 10, and a read returns the limit that it holds.

``STATUS`` fields:

===== ============== ==================================================================
bits  name           meaning
===== ============== ==================================================================
0     ``BUSY``       a codeword is being decoded
1     ``DECODED``    the last finished codeword was decoded (zero syndrome)
2     reserved       reads 0
7:4   ``ITERS``      global iterations used by the last finished codeword
===== ============== ==================================================================

``COUNTS`` counts finished codewords in bits 15:0 and discarded codewords (framing errors) in bits
31:16. Both wrap at 65,536 and clear only on reset.

``IRQ_STATUS[0]`` is set when a codeword finishes, that is when its last global iteration (or parity
pass) is done and its status fields are updated. Writing 1 clears it. If a codeword finishes in the same
``aclk`` cycle as a write of 1, the bit stays set. ``irq`` leaves a register. It is high while some bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows a change of either one ``aclk`` cycle later.

``STATUS``, ``COUNTS`` and ``IRQ_STATUS[0]`` change together: a read that sees ``IRQ_STATUS[0]`` set
also sees the finished codeword's status and count. ``STATUS``, ``COUNTS[15:0]`` and ``IRQ_STATUS[0]``
show a finished codeword from the first ``aclk`` edge after the ``clk`` edge at which it finishes, before
its first decoded beat is valid; a read accepted at that ``aclk`` edge still returns the values from
before it. A read of ``COUNTS`` accepted at the third ``aclk`` edge after the ``clk`` edge that accepts
the beat ending a malformed codeword, or later, includes its framing error. For a beat that waited in
the skid buffer, count from the ``clk`` edge at which ``slot_ready`` rises again, if that is later.

Reset
-----

After ``rst_n`` rises, the block accepts its first beat and its first register transfer once both
domains are out of reset, four ``clk`` cycles at most after the later synchronizer's release (a register
transfer also takes the ready latency above). The minimum reset pulse is four ``aclk`` cycles.

The first beat accepted after a reset is stored as symbol 0. If the slot source was in the middle of a
codeword, the rest of that codeword ends as a short codeword at its ``slot_last`` and counts as one
framing error.

Respin
------

The respin keeps every port and every base register field. It changes when a codeword stops, which you
see in ``STATUS``, and adds the decode-failure flag in ``IRQ_STATUS[1]``. The decoding rules are in the
specification's Respin section.

Registers in the respin
~~~~~~~~~~~~~~~~~~~~~~~

====== =============== ====== ============ ======================================================
offset name            access reset        fields
====== =============== ====== ============ ======================================================
0x10   ``IRQ_STATUS``  W1C    0x00000000   [0] codeword done; [1] ``FAILED``, decode failure
0x14   ``IRQ_ENABLE``  RW     0x00000000   [0] enable of codeword done; [1] reserved, reads 0
====== =============== ====== ============ ======================================================

``IRQ_STATUS[1]`` is set when a codeword finishes with ``STATUS.DECODED`` at 0, that is when it ended
at its iteration limit and the parity pass found a check that is not satisfied. It is set at the same
``aclk`` edge as ``IRQ_STATUS[0]`` for that codeword, so it changes together with ``STATUS`` and
``COUNTS``. It stays set over later codewords, decoded or not, until you write 1 to bit 1 of
``IRQ_STATUS`` with ``s_axi_wstrb[0]`` high. A write of 1 to one bit leaves the other bit as it is, so
writing 0x3 clears both. If a codeword fails in the same ``aclk`` cycle as a write that clears bit 1,
the bit stays set. A read of ``IRQ_STATUS`` accepted at the edge of the set returns the bit from before
it, as for bit 0. A reset clears it.

``irq`` is high while ``IRQ_STATUS[0]`` and ``IRQ_ENABLE[0]`` are both set, or while ``IRQ_STATUS[1]``
is set, whatever ``IRQ_ENABLE`` holds. It follows a change of any of these one ``aclk`` cycle later.
A failed codeword therefore raises ``irq`` even with ``IRQ_ENABLE`` at 0, and ``irq`` stays high after
you clear bit 0 until you clear bit 1 too.

``STATUS`` in the respin
~~~~~~~~~~~~~~~~~~~~~~~~

A codeword whose syndrome is zero after global iteration 1 or 2 no longer stops there. With a limit
of 3 or more, ``ITERS`` of such a codeword is 3 or more. With a limit of 1 or 2, ``ITERS`` equals the
limit, and ``DECODED`` is the parity pass's result. Every other field keeps its meaning.
