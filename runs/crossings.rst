Crossing report of the release run
==================================

Sign-off's ``crossings`` check on release run 1.4 (:doc:`release_1_4`),
commit 4cfd86e, read the synthesized netlist of the mended RTL in ``func``
and ``shift`` and matched every clock-domain crossing and asynchronous
input against the crossing list of ``signoff/zfft.toml``; it passed
(``PASS  crossings    10 of 10 items passed``), so every crossing is listed
and has its scheme's structure in the netlist. The rows below are the
check's own table (``crossings.tsv`` in its report folder) without the 86
rows of the held configuration copy in each mode, which all match the
entry ``qualified/u_config.held*``. The ``entry`` column is the matching
list entry, named by its scheme and first source.

.. code-block:: text

   mode   from                  clock         to                                 clock     entry
   func   rst_core_n            asynchronous  u_core_reset.first                 clk_core  reset/rst_core_n
   func   rst_core_n            asynchronous  u_core_reset.second                clk_core  reset/rst_core_n
   func   rst_core_n            asynchronous  u_ring_core_sync.first             clk_ring  synchroniser/rst_core_n
   func   rst_ring_n            asynchronous  u_ring_reset.first                 clk_ring  reset/rst_core_n
   func   rst_ring_n            asynchronous  u_ring_reset.second                clk_ring  reset/rst_core_n
   func   u_config.acknowledge  clk_core      u_config.u_acknowledge_sync.first  clk_ring  synchroniser/u_config.acknowledge
   func   u_config.request      clk_ring      u_config.u_request_sync.first      clk_core  synchroniser/u_config.request
   shift  rst_core_n            asynchronous  u_core_reset.first                 clk_core  other/rst_core_n
   shift  rst_core_n            asynchronous  u_core_reset.second                clk_core  other/rst_core_n
   shift  rst_core_n            asynchronous  u_ring_core_sync.first             clk_ring  other/rst_core_n
   shift  rst_ring_n            asynchronous  u_ring_reset.first                 clk_ring  other/rst_core_n
   shift  rst_ring_n            asynchronous  u_ring_reset.second                clk_ring  other/rst_core_n
   shift  u_config.acknowledge  clk_core      u_config.u_acknowledge_sync.first  clk_ring  synchroniser/u_config.acknowledge
   shift  u_config.request      clk_ring      u_config.u_request_sync.first      clk_core  synchroniser/u_config.request

In ``func`` the path from ``rst_core_n`` into ``clk_ring`` ends at
``u_ring_core_sync.first`` only, and sign-off takes it as a synchronizer:
the raw reset reaches the ring side as data through the two-flop
synchronizer, and reaches clear pins only in its own domain's reset
synchronizer, ``u_core_reset``. Release 1.3's netlist had the core's reset
at the ring side's update logic through a reset synchronizer whose output
asserts asynchronously (run record "Release 1.4", section The faults).

In ``shift`` the same path matches the entry for the raw resets under
``scan_mode`` (scheme ``other``), whose reason speaks of clear pins, not
the synchronizer entry, which covers every mode. Sign-off notes that entry
as "listed with a reason, and not verified", so in ``shift`` the
synchronizer's structure on this path is not what the check judged; the
row is listed here as read.
