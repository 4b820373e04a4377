STATUS empty and the skid buffers
=================================

Release 1.1 set STATUS empty from the queue manager, the dequeue side and the
framer alone. A descriptor in a port's skid buffer, or transferred at a port
on the edge, did not clear it. The verification document listed this as a
known gap. ``test=status_empty`` was written from the changed interface
document before the RTL was touched (Limmat-DCS interface, sections Registers
and AHB-Lite transfers).

Failing run on release 1.1
--------------------------

``signoff run signoff/limmat_dcs.toml --only bench`` on the RTL of 65aa621,
with the bench of 1327371: 17 of 18 runs pass, and ``test=status_empty`` fails
with 24 errors, six on each port, three where the descriptor waits in the skid
buffer and three where it is transferred on the edge that the read shows. The
first lines of each port:

.. code-block:: text

   ERROR at 464.621 ns, clk cycle 395: STATUS reads 00010300, empty, with descriptors held at every clk edge 386 to 387 that the read can show (1 at the first); port 0 took the latest on edge 385
   ERROR at 2214.621 ns, clk cycle 1883: STATUS reads 00010300, empty, with descriptors held at every clk edge 1874 to 1875 that the read can show (1 at the first); port 1 took the latest on edge 1873
   ERROR at 3964.621 ns, clk cycle 3371: STATUS reads 00010300, empty, with descriptors held at every clk edge 3362 to 3363 that the read can show (1 at the first); port 2 took the latest on edge 3361
   ERROR at 5714.621 ns, clk cycle 4859: STATUS reads 00010300, empty, with descriptors held at every clk edge 4850 to 4852 that the read can show (1 at the first); port 3 took the latest on edge 4849
   BENCH FAIL: 24 errors in test status_empty

The value 0x0001_0300 is empty = 1 with 768 free buffers, read while one
descriptor sat in the named port's skid buffer.

Fix
---

``u_alloc.qm_empty`` also requires that both skid entries of every port are
empty and that no port transfers a descriptor on the edge (``initN_valid``
and ``initN_ready`` high). The arbiter's output register was already counted,
through the enqueue side's idle term. The change adds one output of
``dcs_ingress`` and one input of ``dcs_alloc``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench
   * - ``--only bench``, bench of 1327371
     - 65aa621 (release 1.1)
     - 17 of 18 pass, ``test=status_empty`` fails (24 errors)
   * - ``--only bench``, same bench
     - with the fix
     - 18 of 18 pass
