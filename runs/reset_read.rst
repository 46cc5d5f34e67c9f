Held receiver responses against rst_n
=====================================

Release 1.2 cleared the response registers of both handshake receivers with
their reset (``read_data`` and ``error`` in ``dpd_handshake_rx``,
``dsp_hs_rdata`` and ``dsp_hs_error`` in ``dpd_load``). When ``rst_n`` fell
just after the slave's first acknowledge flop took the acknowledge, the
receiver's reset cleared the response before the second flop showed it. The
slave, which sees the lane reset only from the third ``hclk`` edge after the
fall, then completed the access with OKAY from the cleared registers: a read
returned 0, and a ``PATTERN`` access outside load mode ended with OKAY
instead of ERROR. Release 1.3 holds the response from the act until the next
act and leaves it alone in reset (design review DR-30).

The model now keeps every check near a reset that the receiver's response
decides (test plan, section Accesses that rst_n may cut), and the new case
``reset_read`` pulls ``rst_n`` low at eight points around the acknowledge of
seven kinds of access (test plan, section Receiver responses across rst_n).
All cases were regenerated. Apart from the header line of each ``ahb.hex``,
which names the new control bit 7, three cases changed in their
expectations.

.. table:: Cases changed by the tightened checks

   ===================  ==========================================================
   case                 change
   ===================  ==========================================================
   ``dr2_reset``        A table write whose AHB slot comes 3 ticks after the close
                        now expects ERROR.
   ``reset_handshake``  The same for one table write.
   ``reset_response``   12 refused ``PATTERN`` reads now expect ERROR, and 32
                        reads have their data checked with either response.
   ===================  ==========================================================

Runs
----

Each run is ``signoff run`` with ``--only lock,design,bench`` on the RTL
simulation, one with the receivers of release 1.2 in a scratch copy of the
design description and one with those of release 1.3.

.. table:: Bench against both receivers

   =========================================  ============  ====================================================
   run                                        release 1.2   release 1.3
   =========================================  ============  ====================================================
   ``reset_dsp``, ``reset_read``              14 errors     pass; reads that ``rst_n`` may cut: 25 OKAY, 15
                                                            ERROR, of them with ``rst_n`` after the
                                                            acknowledge 25 OKAY, 10 ERROR
   ``reset_handshake``, ``reset_response``    1 error       pass
   the other ten runs                         pass          pass
   =========================================  ============  ====================================================

On release 1.2, 10 reads of ``reset_read`` ended with OKAY and ``ahb_hrdata``
0 (two each of ``DELAY``, ``GAIN``, the table entry, ``CTRL`` and ``PATTERN``
in load mode), and two ``PATTERN`` reads and two ``PATTERN`` writes outside
load mode ended with OKAY. These are exactly the 14 falls that the generator
counts in the window. For example::

   ERROR 942.200 ns: transfer 20 (read 0024 at hclk 184): hrdata 00000000, expected 00000075

In ``reset_response`` a refused ``PATTERN`` read ended with OKAY. The data
check of the 32 newly checked reads of ``reset_response`` did not fail on
release 1.2. Release 1.3 also passed every case as it stood before the model
changed.

The formal run ``load`` reads ``dpd_load`` and was run again: its survivor
task is proved in 5 s and its negative task fails at step 7, as before.
Coverage and mutants on release 1.3 are those of the sign-off run
``signoff_thirteenth``.

Bad input for the close rule
----------------------------

The rule that an acknowledge two or more ticks after the close expects ERROR
decides one table write in each of ``dr2_reset`` (transfer 539) and
``reset_handshake`` (transfer 623), and no other transfer of the cases. Three
faults were run in scratch copies of the RTL of release 1.3, each with
``signoff run --only lock,design,bench`` and a run list cut to those two runs.

.. table:: The two writes against three faults

   ==============================================  =====  =====  =====================================
   RTL                                             539    623    other failures
   ==============================================  =====  =====  =====================================
   release 1.3                                     ERROR  ERROR  none
   sequencer closes the clocks four ticks late     ERROR  ERROR  2,563 (edges, DAC words, READY)
   engine slot and receiver with no reset          ERROR  ERROR  none
   ``HS_WAIT`` goes to ``IDLE`` at the lane reset  OKAY   OKAY   30 transfers of ``reset_handshake``
                                                                 and ``reset_response``
   ==============================================  =====  =====  =====================================

For example::

   ERROR 27992.200 ns: transfer 623 (write 04a0 at hclk 5593): response 0, expected 1

Both acknowledges would come after ``rst_n`` falls, so the slave sees the
reset before it could see the acknowledge, and only the slave fault changed
the response. The other 30 failures of that fault are accesses that the slave
sees the reset in. The model places the slot of transfer 539 three ticks after
the close, from the tick grid of the segment after the reset, while the
engine's slot comes one tick after the close, where the model should check
nothing. Coverage, mutants and gate-level runs were not repeated for these
faults.
