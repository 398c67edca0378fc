Hand-off h2: views of the release layout
========================================

Hand-off h2 is ``make handoff``, ``make check-handoff-timing`` and
``make check-handoff-abstract`` in the working build at commit dbf6586. Its
routed layout is the one that the clean clones of sign-off runs r4 and the
release run built from the same commit: their ``final.def`` files are
identical byte for byte to the working build's. The views took 10 min 8 s,
the timing check 3 min 29 s and the abstract check about a second, each at
eight threads.

The views and their checks are those of hand-off h1 (scaled corner
parasitics, models written without port drivers and loads). Each corner's
timing model is written in an openroad session that loads only that
corner's Liberty and SPEF, so the fast model cannot take the slow corner's
delays. The fast check below compares that model with flat timing on the
fast libraries, which shows that it did not.

.. code-block:: text

   slow     setup                    132 ports, worst difference +0.0000 ns at ring_din[7]
   slow     hold                     132 ports, worst difference -0.0000 ns at sol_step
   slow     clock to output, max     129 ports, worst difference +0.0005 ns at sol_out_cur[17]
   slow     clock to output, min     129 ports, worst difference -0.0005 ns at amp_pb_data[14]
   slow     not compared: rst_n, setup slack 6.636410 in the model, 5.384523 flat
   slow     not compared: ring_rst_n, setup slack 6.661830 in the model, 5.877473 flat
   PASS handoff timing slow: every port's setup, hold and clock-to-output slack within 0.003 ns of flat timing
   fast     setup                    132 ports, worst difference -0.0000 ns at ring_din[0]
   fast     hold                     132 ports, worst difference -0.0000 ns at amp_close[8]
   fast     clock to output, max     129 ports, worst difference +0.0004 ns at amp_pb_data[27]
   fast     clock to output, min     129 ports, worst difference -0.0003 ns at amp_pb_data[51]
   fast     not compared: rst_n, setup slack 6.541500 in the model, 6.029028 flat
   fast     not compared: ring_rst_n, setup slack 6.544390 in the model, 6.216448 flat
   PASS handoff timing fast: every port's setup, hold and clock-to-output slack within 0.003 ns of flat timing
   macro homer_ame: 4205.76 x 1058.40 um, 265 signal pins, supplies VDD POWER, VSS GROUND
   obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   PASS abstract: 265 signal pins on the edge, place and layer of the pin order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2

The same three targets were then run in the clean clone of sign-off r4,
whose layout ``make signoff`` had built from the checkout. They passed with
the same lines, in 7 min 33 s, 2 min 30 s and under a second. The abstract,
both timing models and the pin order came out identical byte for byte to
the working build's, and the slow SPEF differs only in its date line.

As a sample of the corners, ``sol_out_cur[17]`` has 0.574 ns of output
setup slack in the slow model and 2.498 ns in the fast one.

.. list-table::
   :header-rows: 1

   * - Check
     - h1 (r2 layout)
     - h2 (r3 and release layout)
   * - setup, hold, slow
     - 0.0000 ns
     - 0.0000 ns
   * - clock to output, slow, max / min
     - 0.0006 / 0.0005 ns
     - 0.0005 / 0.0005 ns
   * - setup, hold, fast
     - 0.0000 ns
     - 0.0000 ns
   * - clock to output, fast, max / min
     - 0.0003 / 0.0003 ns
     - 0.0004 / 0.0003 ns
   * - abstract
     - pass, 265 pins
     - pass, 265 pins

What went unchecked
-------------------

The fault switches of both checks were not rerun on the h2 views; they failed
as expected on the h1 views. The gap between the models and flat timing with
the block's 5% derates was not measured again, and h1's figures stand for it.
The shift mode still has no timing model, and the asynchronous resets are
not compared, for the reasons that h1 gives.
