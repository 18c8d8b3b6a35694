Bank: slot-grant paths after the clock tree
===========================================

The first routed bank (RTL of commit 7a586b4, bank flow on six threads)
placed with positive slack and then lost it after the clock tree.

.. code-block:: text

   placed   setup wns +4.7 ps    tns 0
   cts      setup wns -36.8 ps   tns -934 ps
   routed   setup wns -31.3 ps   tns -684 ps   hold +19.1 slow, +10.2 fast
   worst    slot_kind[0] -> u_replay_scan.offer_wave[5]

Every failing endpoint was on the slot-grant inputs. The path had five
logic levels after the port buffer, about 130 ps, and lost another 46 ps on
the clock path (launch reference 244 ps derated late, capture 198 ps derated
early). The bank's budget left 176 ps inside the bank for ``slot_*``.

Fix, in one round: the replay scan, the fill staging and the tag walk compute
their next state for both outcomes of the grant before it arrives, so that
the grant passes the port buffer, its decode and one and-or gate (commit
c37c1e6). Every output pin has a register of its own holding the complement,
since the scan flop has only an inverted output. The clock tree is built from
SLVT buffers with resized clock gates, and the registers that ``slot_*``
reaches join the band by the north pins (commit 22278bd). The slot budget was
raised from 650 to 660 ps and the offer budget from 640 to 700 ps, which
gives the strip 534 ps of the arbiter loop instead of 464.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - placed setup WNS
     - +4.7 ps
     - +5.5 ps
   * - clock tree setup WNS / TNS
     - -36.8 / -934 ps
     - +8.6 / 0 ps
   * - routed setup WNS / TNS
     - -31.3 / -684 ps
     - +8.7 / 0 ps
   * - routed hold, slow / fast
     - +19.1 / +10.2 ps
     - +19.7 / +5.9 ps
   * - cells / routed utilization / SLVT
     - 60,053 / 68.4% / 9.1%
     - 57,408 / 67.6% / 10.0%
   * - mean clock insertion, slow
     - 223 ps
     - 184 ps

The timing checks of the sign-off command then passed on the routed bank
(``--only timing``): setup +10.2 ps (``slot_port[0]`` to
``u_replay_scan.offer_wave[18]``), output setup +28.2 ps, hold +6.2 ps at the
fast corner on a scan shift path, port skew 10.3 ps against 42.5 ps, clock
slew 33.5 ps against 60 ps.

Left open: about 7,500 hold buffers, mostly on scan paths, and timing repair
inserts some cells that the flow bars from use.
