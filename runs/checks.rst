========================
The project's own checks
========================

These scripts cover what the sign-off command does not measure. Each one prints its progress and ends with
one line, PASS or FAIL with its figures, and exits non-zero on FAIL and on anything that it could not run or
read. Each has a broken input, run by ``make check-NAME-bad``, which must fail for the stated reason. Logs
and copies go to ``build/checks/``.

Scan shift and key
==================

``make check-scan`` reads the chain list that the stitching step writes
(``build/flow/reports/scan_chains.txt``) and the final netlist. Set ``SCAN_NETLIST=build/flow/5_stitch.v``
to check the netlist right after stitching instead.

The script first follows each chain in the netlist from ``scan_out`` back to ``scan_in`` through the SCD
pins, over buffers and inverters, and compares the order with the list. It fails on a chain that the list
names and the netlist does not have, on a chain that breaks, inverts or differs from the list, on a scan
flop that is on no chain, and on a key flop (``u_key_port.*key_word*``) in the list or on a traced chain.
The specification's 17 chains are expected, 16 on ``clk`` and the last on ``reg_clk``.

The netlist is then simulated in four states from X with the kit's cell models. After a reset in
functional mode, ``test_mode`` rises, ``clk`` gives the five rising edges that the interface asks for
before the first shift, and ``scan_en`` rises. Both clocks shift at 40 ns for the longest chain plus 64
cycles, with a pseudo-random pattern on each ``scan_in`` that is seeded by the chain number. Each
``scan_out`` must give its pattern back after exactly the listed length, with no X. One capture pulse
with ``scan_en`` low follows, then a second pattern, which must again come out after exactly the length.
The capture must change at least one flop.

The key test loads a key through the key port, configures one region of depth 1 and lets the first beat of
the first node into an engine. The rest of the burst is held back, so the engine state holds the key as it
was loaded. Then ``test_mode`` rises and every chain is shifted out. The check fails unless the key flops
held the key before and read zero after, and it fails on any key word in a ``scan_out`` stream, in either
bit order, or in a register rebuilt from the shifted flops by name. It also fails when a key bit of 1 that
an engine state held before ``test_mode`` still reads 1 when shifted out, because a broken chain can hide
a whole word but not every bit.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
``5_stitch.v``, RTL of f84c86b,        FAIL. 17 chains of 20,836 flops (1,296 and 1,297 on ``clk``, 85
stitched by 9c2fed1                    on ``reg_clk``) match the netlist, and no key flop is on a chain.
                                       Chain 3 gives zeros. 91 of the 118 key bits of 1 in engine 0
                                       reached ``scan_out``. 23 to 34 s.
Broken link (``-bad link``)            FAIL as expected. The SCD of ``u_dispatch.queue_addr_q[53]`` was
                                       moved past ``queue_addr_q[12]``. The trace gave 1,296 flops
                                       against 1,297 listed on chain 1, and the simulation gave the
                                       pattern back after 1,296 cycles.
Key flop listed (``-bad keyfile``)     FAIL as expected: ``u_key_port.key_word[0]`` listed on chain 0.
=====================================  ==============================================================

Chain 3 stops at the key port's ``word_received`` and ``request_q`` flops. They are scanned, but their
asynchronous clear is taken from ``rst_n`` and ``test_mode`` together, so test mode holds them clear and
they pass only zeros on. The engine state was not cleared when ``test_mode`` rose. The 27 key bits that did not come out
lie on chain 3 behind those flops. In a netlist copy whose nine key port flops were cleared by ``rst_n``
alone, chain 3 shifted and all eight key words came out of ``g_engine[0].u_mac_engine.state``. The
netlist predates the scan guard of the engines.

Control outputs after reset
===========================

``make check-reset`` simulates the synthesized netlist in four states from X
(``RESET_NETLIST=build/flow/final/its_scrubber.v`` takes the final netlist). Every input is held at a
known value and the three clocks run at 8, 20 and 100 ns, started apart so that no edges meet. All three
resets are asserted at their minimum lengths of the interface (100, 100 and 200 ns), and the control
outputs of each domain are watched from its release. Then each reset is asserted alone, and all three
together again, with every control output watched. The outputs are sampled just after every edge of each
clock, since nothing else changes them.

=======  ====================================================================================
Domain   Control outputs
=======  ====================================================================================
clk      ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_arid``, ``m_axi_arlen``, ``m_axi_arsize``,
         ``m_axi_arburst``, ``ntc_ready``, ``vrd_valid``, ``key_req``
reg_clk  ``reg_ack``, ``reg_err``
tck      ``tdo``
=======  ====================================================================================

The data buses (``m_axi_araddr``, ``vrd_data``, ``reg_rdata``) and ``scan_out`` are not watched, since
they are defined only with their valid or in test. The check also fails when no control output was X
before the first reset, because the run would then not have started from X. Along the way it reads ID
(0x4954_5301), expects ``reg_err`` for a request while ``clk`` is in reset, shifts IDCODE (0x2A5C_31D3)
out of the TAP, and expects ``key_req`` and ``ntc_ready`` high after the table initialisation.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
``its_scrubber.synth.v`` of f84c86b    PASS. No X on the 12 control outputs in 16,661 samples, 8 of
                                       them unknown before reset. 1 s.
Lost reset (``-bad``)                  FAIL as expected. With the reset of ``u_axi_reader.arvalid_q``
                                       tied off, 16,569 samples had X on ``m_axi_arvalid``.
=====================================  ==============================================================

A flop that loads a known value at every edge recovers while its reset is still asserted, so a lost reset
shows only on a flop that holds its value. With the reset of the ``reg_ack`` or ``ntc_ready`` flop tied
off, the check passed.
