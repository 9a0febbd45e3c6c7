Run 29: sign-off's ``rtl`` check tried again
============================================

``signoff run -j 2 --only rtl`` on release 1.1's layout (run 25's files, in
the clone of commit f16e76c), with its own output folder, after sign-off's
closing notes asked that every ``tool:`` row be tried again. The run took
1,007 s. The result is the same as in run 26:

.. code-block:: text

   fail outputs: 179 of 179 outputs differ from the RTL
   fail registers: 15223 of 17925 registers' next states differ from the RTL
   fail macros: 2600 of 2636 macro inputs differ from the RTL

The check compares registers from equal start states, and every flop of this
flow holds the complement of its RTL register; the row stays open under its
``tool:`` reason in ``signoff/pending``. The output folder was on the machine
that was shut down during run 28 and is gone; the figures are those that the
command printed. Release 1.1.1's sign-off (run 31) tried the check once more
with the same result.
