MBIST on the final netlist
==========================

Sign-off's gate-level check runs every bench run on the synthesized and the
final partition netlists, from three random starts and from all ones, with
the project's SRAM models. The ``test=mbist`` run passed on all eight starts
(``gatesim``, 24 of 24 items, in the partition's sign-off run of
runs/part-signoff-1.rst). This is the run from all ones on the final netlist,
``build/signoff/rast_part/gatesim/final/run.test=mbist.ones.log``::

    MBIST with a stuck bit: started at 3218.5 ns, read as running at 5558.5 ns, vtx_ready high at 5471.9 ns, STATUS 0004ffb8
    MBIST with a coupling fault: started at 5638.5 ns, read as running at 7948.5 ns, vtx_ready high at 7881.9 ns, STATUS 00ffff98
    MBIST with a transition fault: started at 8028.5 ns, read as running at 10358.5 ns, vtx_ready high at 10272.4 ns, STATUS 00ffff98
    BIST_START cut by rst_n: pslverr 1 after 2 wait states, STATUS 000000e0 afterwards
    MBIST: started at 11098.5 ns, read as running at 13428.5 ns, vtx_ready high at 13342.2 ns, STATUS 0000ff88
    BENCH PASS

The first three runs inject a fault through the SRAM models and expect it in
STATUS.BIST_FAIL_PART (0x04 for one list SRAM of partition 2, 0xFF for every
partition). The last runs fault-free and is followed by traffic that is
compared in full. The top's netlist is the RTL here, because the top has no
final netlist yet.
