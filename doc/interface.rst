Interface
=========

The unit is delivered as the top ``macsec_top`` with eight instances of the hardened slice ``macsec_slice`` (``u_slice_0`` to ``u_slice_7``).
Every port is a scalar or a packed vector, every signal is active high unless its name ends in ``_n``, and every transfer is sampled on the rising edge of ``clk`` unless stated otherwise.

Top ports
---------

In the table, ``<s>`` is the slice number, 0 to 7.

================================  =====  ======  ==========================================================
Port                              Dir    Width   Function
================================  =====  ======  ==========================================================
``clk``                           in     1       core clock, 1.125 GHz (10 ns in scan shift)
``rst_n``                         in     1       core reset, asynchronous assertion, synchronized in the top
``din<s>_data``                   in     160     descriptor from the egress pipeline
``din<s>_valid``                  in     1       ``din<s>_data`` holds a descriptor
``din<s>_ready``                  out    1       the slice accepts a descriptor in this cycle
``dout<s>_data``                  out    288     descriptor to the crypto engine
``dout<s>_valid``                 out    1       ``dout<s>_data`` holds a descriptor, one credit is spent
``dout<s>_credit``                in     1       one credit is returned in this cycle
``tck``                           in     1       test clock, 50 MHz, asynchronous to ``clk``
``trst_n``                        in     1       TAP reset, asynchronous
``tms``                           in     1       TAP mode select, sampled on the rising edge of ``tck``
``tdi``                           in     1       TAP data in, sampled on the rising edge of ``tck``
``tdo``                           out    1       TAP data out, changes on the falling edge of ``tck``
``scan_en``                       in     1       scan shift enable
``test_mode``                     in     1       scan test mode
``scan_in``                       in     8       scan chain inputs
``scan_out``                      out    8       scan chain outputs
================================  =====  ======  ==========================================================

Descriptor input link
---------------------

A descriptor is transferred in every cycle in which ``din<s>_valid`` and ``din<s>_ready`` are both high.
``din<s>_ready`` may fall in any cycle and does not depend on ``din<s>_valid`` in the same cycle.
It is low while the core is in reset, while the tables are being cleared after a reset, while BIST is held or running, for one cycle for every configuration write broadcast to the slices, and while the reorder buffer cannot take another entry.
A slice that accepts a configuration write also holds its own input low until it has applied that write from the broadcast, and a PN or register write is sent only once every older entry of that slice has received its PN, so the hold covers that wait too.

Bit 159 selects the format.

Frame descriptor (bit 159 is 0):

=========  ==========  =======================================================================
Bits       Field       Function
=========  ==========  =======================================================================
159        kind        0
158:151    lif         logical interface index, the address of the SecY map
150:137    length      frame length in bytes, destination address to the end of the payload
136:89     src_mac     source MAC address, used as the SCI's system identifier when the
                       secure channel entry has ``sci_from_mac`` set
88:0       handle      frame handle of the egress pipeline, carried to the output unchanged
=========  ==========  =======================================================================

Configuration descriptor (bit 159 is 1):

=========  ==========  =======================================================================
Bits       Field       Function
=========  ==========  =======================================================================
159        kind        1
158        write       1 for a write, 0 for a read
157:156    table       0 SecY map, 1 secure channel table, 2 PN table, 3 registers
155:146    address     entry address (SecY map and secure channel table: bits 7:0, with 9:8
                       zero; PN table: SA index; registers: register number)
145:128    tag         returned unchanged in the response
127:0      data        word to write (ignored by a read)
=========  ==========  =======================================================================

Descriptor output link
----------------------

``dout<s>_valid`` is high for one cycle per descriptor and only while the slice holds a credit.
The slice holds 8 credits after reset, spends one with each descriptor and regains one in every cycle in which ``dout<s>_credit`` is high.
Descriptors leave every slice in the order in which that slice accepted them, and every descriptor accepted since the last core reset produces exactly one output descriptor.
A core reset drops the descriptors in flight, and the crypto engine is reset with the core, so neither side keeps old credits.
``seq`` is 0 on the first descriptor after a core reset.

Bit 287 selects the format.

Frame descriptor (bit 287 is 0):

=========  =============  ====================================================================
Bits       Field          Function
=========  =============  ====================================================================
287        kind           0
286        miss           the SecY map entry or the secure channel entry is invalid: drop the
                          frame; no PN was drawn and ``pn`` is 0
285        exhausted      the SA has no PN left: drop the frame; ``pn`` is the bank's value
284        rekey          a PN was drawn and equals the SA's rekey threshold
283        xpn            the SA uses 64-bit extended packet numbering
282:273    sa             SA index (bits 2:0 are the PN bank)
272:209    pn             packet number (bits 63:32 are 0 for a 32-bit SA unless
                          ``exhausted`` is set)
208:145    sci            secure channel identifier
144:138    tci            SecTAG TCI and AN bits: ES, SC, SCB, E, C, AN[1:0] (bit 144 is ES)
137:132    sl             SecTAG short length: ``length`` - 12 when ``length`` is 12 to 59, else 0
131:130    offset         confidentiality offset code (0, 30 or 50 octets, 3 is not used)
129:116    length         ``length`` of the input descriptor
115:101    sec_length     ``length`` + 24, plus 8 when the SC bit is set (SecTAG and ICV)
100:93     secy           SecY number from the SecY map
92:89      seq            count of descriptors released on this link, modulo 16
88:0       handle         ``handle`` of the input descriptor
=========  =============  ====================================================================

When ``miss`` is set, every field that comes from a table (``xpn``, ``sa``, ``sci``, ``tci``, ``offset``, ``secy``) is 0.

Configuration response (bit 287 is 1), one for every configuration descriptor, in its place in the stream:

=========  =============  ====================================================================
Bits       Field          Function
=========  =============  ====================================================================
287        kind           1
286        error          the address is out of range or the register is read only; a write
                          with an error is not applied
285        write          copy of the request's ``write``
284:283    table          copy of the request's ``table``
282:273    address        copy of the request's ``address``
272:255    tag            copy of the request's ``tag``
254:127    data           the word read, or for a write the word as the table stores it, and
                          0 with ``error`` (SecY map and ``thresh32`` in bits 31:0, PN table
                          and ``thresh64`` in bits 63:0, upper bits 0)
126:93     zero           0
92:89      seq            as for frames
88:0       zero           0
=========  =============  ====================================================================

Tables
------

SecY map, 256 entries of 32 bits, addressed by ``lif``:

=======  ==========  ===========================================
Bits     Field       Function
=======  ==========  ===========================================
31       valid       entry in use
30:23    secy        SecY number, the secure channel table's address
22:0     spare       stored and read back, no function
=======  ==========  ===========================================

Secure channel table, 256 entries of 128 bits, addressed by ``secy``:

=======  ==============  ==========================================================
Bits     Field           Function
=======  ==============  ==========================================================
127      valid           entry in use
126:63   sci             secure channel identifier
62:61    an              association number of the current SA
60:51    sa              SA index of the current SA
50       xpn             64-bit packet numbers
49       e               SecTAG E bit (encryption)
48       c               SecTAG C bit (changed text)
47       es              SecTAG ES bit
46       sc              SecTAG SC bit
45       scb             SecTAG SCB bit
44:43    offset          confidentiality offset code
42       sci_from_mac    SCI bits 63:16 are taken from the frame's ``src_mac``
41:0     spare           stored and read back, no function
=======  ==============  ==========================================================

PN table, 1,024 entries of 64 bits, addressed by SA index.
Each entry holds the next PN to be issued.
Bank ``sa[2:0]`` (slice ``sa[2:0]``) holds row ``sa[9:3]``.

A frame draws its PN from its SA: it receives the stored value ``next``, and ``next`` + 1 is stored.
The SA is exhausted, and the frame receives ``next`` unchanged with ``exhausted`` set and nothing stored, when ``next`` is 0, or when ``next[63:32]`` is not 0 for a 32-bit SA, or when ``next`` is all ones for an XPN SA.
``rekey`` is set on the frame whose drawn PN equals the threshold register of its SA's kind.

Registers, copied in every slice:

=========  ==========  ======  ========================================================
Address    Name        Access  Function
=========  ==========  ======  ========================================================
0          thresh32    RW      rekey threshold of 32-bit SAs, bits 31:0 (63:32 read 0)
1          thresh64    RW      rekey threshold of XPN SAs, bits 63:0
2          identity    RO      bits 6:0 ``ROB_DEPTH``, bits 10:8 slice number, rest 0
=========  ==========  ======  ========================================================

Both thresholds are all ones after reset.

Reset
-----

``rst_n`` low for at least 8 ``clk`` cycles resets the core: every slice, the crossbar, the configuration path and the BIST control.
After ``rst_n`` falls, ``din<s>_ready`` and ``dout<s>_valid`` are low from the third ``clk`` edge, and a transfer before that edge is dropped with the descriptors in flight.
After ``rst_n`` rises, each slice writes every SecY map entry and secure channel entry invalid (all zeros) and every PN entry exhausted (all ones), and only then raises ``din<s>_ready``, after the fixed number of cycles given in Specification (Clear after a core reset).
A core reset alone leaves the TAP as it was, and a request for BIST that is pending when the core leaves reset is not started until the TAP has withdrawn and raised it again.

``trst_n`` low resets the TAP alone: its controller to Test-Logic-Reset, its instruction to IDCODE and its BIST request to 0.
It leaves the core and its tables as they were and never starts BIST.
Because the request falls, it counts as a withdrawal: a BIST that has not started is cancelled, and a march in progress runs to its end (the cleared background included) before the slices take traffic again, without ``done``.
Test-Logic-Reset reached through ``tms`` has the same effect.
Its minimum length is one ``tck`` period.
``trst_n`` must rise while ``tms`` is high or at a falling edge of ``tck`` (IEEE 1149.1).

Slice ports
-----------

The slice has the top's descriptor ports without the slice number, and these.
Every crossbar signal is driven from a register and captured in a register on both sides.

==========================  =====  =====  ==============================================================
Port                        Dir    Width  Function
==========================  =====  =====  ==============================================================
``clk``                     in     1      core clock
``rst_n``                   in     1      core reset, synchronous, from the top's synchronizer
``slice_id``                in     3      slice number, tied in the top
``pnreq_valid``             out    1      PN request to the crosspoint queue (this slice, ``pnreq_bank``)
``pnreq_bank``              out    3      bank, SA index bits 2:0
``pnreq_row``               out    7      row, SA index bits 9:3
``pnreq_xpn``               out    1      the SA uses 64-bit PNs, 0 for a PN read
``pnreq_read``              out    1      read the PN without drawing one
``pnreq_tag``               out    6      reorder-buffer entry, returned with the response
``pnreq_credit``            in     8      one credit returned for the queue of bank b in bit b
``pnrsp_valid``             in     1      PN response for this slice
``pnrsp_tag``               in     6      entry of the request
``pnrsp_pn``                in     64     PN drawn, or the stored value for a read or an exhausted SA
``pnrsp_rekey``             in     1      ``pnrsp_pn`` equals the threshold
``pnrsp_exhausted``         in     1      the SA is exhausted
``bankreq_valid``           in     1      request to this slice's PN bank, granted by the top
``bankreq_row``             in     7      row
``bankreq_xpn``             in     1      as ``pnreq_xpn``
``bankreq_read``            in     1      as ``pnreq_read``
``bankreq_tag``             in     6      as ``pnreq_tag``
``bankrsp_valid``           out    1      response of this slice's PN bank, a fixed time after the request
``bankrsp_tag``             out    6      as ``pnrsp_tag``
``bankrsp_pn``              out    64     as ``pnrsp_pn``
``bankrsp_rekey``           out    1      as ``pnrsp_rekey``
``bankrsp_exhausted``       out    1      as ``pnrsp_exhausted``
``cfgup_valid``             out    1      beat of a configuration write toward the top
``cfgup_last``              out    1      last of the five beats
``cfgup_data``              out    32     beat 0: table in bits 31:30, address in bits 29:20; beats 1 to 4: data, low word first
``cfgup_ready``             in     1      the top takes a beat at an edge at which ``cfgup_valid`` and ``cfgup_ready`` are both high, and ``cfgup_valid`` and ``cfgup_data`` hold until then
``cfgbc_valid``             in     1      configuration write broadcast to every slice, one cycle
``cfgbc_src``               in     3      slice that sent the write
``cfgbc_table``             in     2      table
``cfgbc_addr``              in     10     address
``cfgbc_data``              in     128    data
``bist_hold``               in     1      drop ``din_ready`` and finish the traffic in flight
``bist_idle``               out    1      ``din_ready`` is low, nothing is in flight, the clear's table writes have ended, and no march is running or holding ``bist_done``
``bist_run``                in     1      run the march on the six SRAMs; held until ``bist_done`` is seen
``bist_done``               out    1      the march has ended; low again once ``bist_run`` falls
``bist_fail``               out    6      fail of macro k (see the TAP's macro numbering), kept until the next run
``scan_en``                 in     1      scan shift enable
``test_mode``               in     1      scan test mode
``scan_in``                 in     8      chain inputs
``scan_out``                out    8      chain outputs
==========================  =====  =====  ==============================================================

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures ``0001``.

===========  ===========  ======  ================================================================
Code         Instruction  Length  Data register
===========  ===========  ======  ================================================================
``0010``     IDCODE       32      ``32'h0C05E001``, selected after reset
``1000``     BIST_CTRL    1       BIST request; captures the request, updates it
``1001``     BIST_STATUS  50      bit 0 done, bit 1 busy, bit 2 + m fail of macro m; captures only
``1111``     BYPASS       1       every other code too
===========  ===========  ======  ================================================================

Macro m is ``6 * s + k`` for slice s, where k is 0 for the SecY map, 1 for the secure channel table, 2 for the PN bank and 3 to 5 for the three reorder-buffer words.

BIST uses a four-phase handshake between the request (TCK domain) and ``done`` (core domain).
A rising request starts BIST: every slice drops ``din<s>_ready``, the core waits until every slice is idle, and every SRAM runs a March C- at full clock rate through both ports of the two-port macros.
The march ends by writing the cleared background of the reset (invalid map and secure channel entries, exhausted PNs), and then ``done`` rises with the fail bits valid.
Withdrawing the request drops ``done`` and returns the inputs to traffic.
The fail bits read 0 from the start of a run until its ``done``, then keep their value until the next BIST or a core reset, which clears them.
``busy`` is 1 from the accepted rise of the request until the march has ended or the request is withdrawn.
After a withdrawal during the march it reads 0 while the slices finish the march.
``tdo`` is 0 outside the Shift-IR and Shift-DR states.
