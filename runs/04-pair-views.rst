Engine views and their port timing
==================================

The hand-off views of arborg_qpe were written from the routed engine (``final.odb`` with SHA-256 prefix
6c8f98883cf3) with ``make views``, and the Liberty port timing was compared with the engine's own timing
by ``make check-views``, at 4 threads.

The LEF is an abstract with obstructions that follow the metal, the TopMetal1 straps as supply pins and
every signal pin on its edge. The pin-order file lists 120 west, 120 east, 24 south and 107 north pins
with their offsets. Each Liberty model was written in a session with one corner loaded, from the
functional constraints without their driving cells, and with the engine's extracted parasitics.

Cause and fix
-------------

The first slow model had input arcs about 0.8 ns away from the engine's own timing. For
load_in_data[22] the flat timing gave a setup slack of 4.23 ns, and the model gave 5.20 ns, with a setup
constraint of -0.80 ns where the flat path implies about +0.09 ns. The same session reported the flat path
correctly, so the parasitics themselves were sound. Reading the SPEF before the constraints, and not
after them, gave a setup constraint of +0.085 ns and the pin capacitance of the routed port net
(0.107 pF in place of 0.058 pF). The view script reads them in that order.

The first comparison also showed rst_n and aresetn 2.1 ns apart. Their constraint is a set_max_delay
with -ignore_clock_latency, which a model can't hold, because its arcs contain the clock latency. The
check times both as ordinary inputs of their clocks in both sessions and keeps them free of hold checks,
as the constraints do.

Results
-------

Each port's worst setup and hold slack was taken from the flat engine (final netlist, its SPEF, the
corner's libraries and the functional constraints) and from a wrapper that holds one instance of the
model, under the same constraints. Port delays count from the clock edge at the port in both, because
the model has no register to refer them to.

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks compared
     - Untimed in both
     - Worst difference (ns)
     - Worst port
   * - slow_1p08V_125C
     - 720
     - 18
     - 0.0156
     - load_in_tag[2], setup
   * - typ_1p20V_25C
     - 720
     - 18
     - 0.0140
     - load_in_tag[2], setup
   * - fast_1p32V_m40C
     - 720
     - 18
     - 0.0137
     - load_in_tag[2], setup

The untimed ports are scan_en and test_mode (held by case analysis), s_axi_awaddr[1:0] and
s_axi_araddr[1:0] (unread), s_axi_bresp[0] and s_axi_rresp[0] (tied to 0), and the hold side of the two
resets.

Checks on bad inputs
--------------------

A copy of the slow model with the cell_rise table of the irq arc scaled by 1.1 failed the check::

    irq output max                   flat   3.7147 model   3.3924 difference 0.3223 ns
    slow: FAIL, worst difference 0.3223 ns against 0.100 ns, 0 checks timed on one side only

The typical and fast copies, left unchanged, passed in the same run. A missing table stops the
comparison with "missing" and exit status 1.

Open
----

The fast model was checked against the same extraction as the slow one, because the engine's flow
writes one SPEF. Sign-off's minimum-RC extraction was not used here.
