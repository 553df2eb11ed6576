r58: the first whole sign-off of release 1.10's layouts, stopped at the way
===========================================================================

Run r58 was ``make signoff FLOW_THREADS=8`` from a clean checkout of commit 99e3a9b, with the
strip of run r57-9, the quad of r57-11 and the derivative of r57-8 on the ways of r57-3. It was
stopped 11 minutes in, once its first level had failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _11278_/A 0.3246 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _11278_/A 0.3246 ns (at most 0.32)
   SIGNOFF FAIL emt_way (not signed off): 27 passed; failed: electrical

The net is ``_00011_``, 32 fF of wire from ``u_pipeline.bucket_c8[2]`` (an SDFHx2 in the SRAM row)
to a NOR2 in the response band, 44 um away. Its databases were byte for byte run r57-11's. The
development rounds of run r57 had run only the sign-off's slack check on each layout, so no round
before it had seen the slew. The rounds from r57-12 on run the slack and electrical checks
together, and run r57's record gives what the repair of this slew did to the tops.

Nothing else of the run was judged: the three-slot way's sign-off was in its DRC when the run
was stopped, and no top was reached. No record was written.
