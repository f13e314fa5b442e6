Partition sign-off with the lane's coverage budgets
===================================================

The top's root clock gate moved the lanes onto an ungated branch of their
own, so each lane now leads its partition's mean clock arrival (review row
RA-4). The partition was given the coverage budgets derived for that lead in
the specification (section "Lane clock and coverage budgets"): ``cov_ready``
between -0.19 and +0.01 ns, and the coverage outputs between 0.10 and
0.65 ns. The derivation allowed ``cov_ready`` a maximum of -0.025 ns, but
sign-off wants every input's maximum at or after the mean arrival, so the
SDC and the port list use +0.01 ns, which is the harder case for the
partition.

The same run carries an M5 strap pair at each row end beside an SRAM that had
no regular pair within 1 um. The worst static drop of the previous layout,
2.78 mV against the 2.8 mV share, sat at such a row end, on the clock buffer
beside the upper coverage SRAM, where up to 2.5 um of rail had no via. The
grid script now adds three pairs::

    PDN: M5 pair at x = 43.124 beside the row ends at 43.686
    PDN: M5 pair at x = 51.494 beside the row ends at 52.056
    PDN: M5 pair at x = 80.168 beside the row ends at 80.730

The partition was built from a clean checkout of commit 266f192 as the first
step of ``make signoff`` (runs/closing-1.rst) and signed off whole with
``signoff run signoff/rast_part.toml`` in 26 minutes. The lock comparison is
not applicable in a checkout outside the project's shared folders, and it
passed in the working checkout on the same limits.

From the summary::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    slack  setup/func/SS   0.027995 ns, cov_ready to u_stream_out.skid[0][38]$_DFFE_PP_/D
    slack  output_setup/func/SS   0.067287 ns, u_stream_out.cov_valid$_SDFFE_PP0P_/QN to cov_valid
    slack  hold/func/FF    0.009233 ns, u_tester.b_times[1][1][1]$_SDFF_PP0_/QN to u_tester.b_times[1][2][1]$_SDFF_PP0_/SI
    ir     drop/VDD        0.14971 % (at most 0.4), 1.05 mV at g_cov[1].u_sram.u_ram (48.956, 161.136)
    ir     drop/VSS        0.13514 % (at most 0.4), 0.946 mV at g_cov[1].u_sram.u_ram (48.956, 161.136)

=============================== ================= =================
figure                          sign-off 3        this run
                                (part-signoff-2)
=============================== ================= =================
setup slack, func, SS           +22.4 ps          +28.0 ps
coverage output setup, SS       n/a (0.40 ns)     +67.3 ps (0.65 ns)
hold slack, func and shift, FF  +9.5 ps           +9.2 ps
setup slack, shift, SS          +4.47 ns          +4.15 ns
clock port skew, SS             17.7 ps           8.9 ps
clock slew, TT                  41.2 ps           37.7 ps
static drop, worst rail         0.40%             0.15%
power, full load, TT            18.1 mW           18.1 mW
mutants, all / control          96.7% / 90.0%     96.7% / 90.0%
synthesized cells               23,940            23,884
placed cells                    27,287            27,468
=============================== ================= =================

The placed count leaves out taps, fill and decap. The worst setup path now
starts at ``cov_ready`` with its +0.01 ns budget, and the coverage outputs
keep 67 ps at SS inside the 0.65 ns budget. The drop fell to 0.15% once the
row ends had vias, which leaves most of the 0.4% share unused. Power and drop
are estimates, because the SRAMs have typical-only views and their power is
the specification's figure.

The random simulation inside sign-off's ``rtl`` check settles 204 of 15,146
compare points (``u_tri_setup.s1_cross_high`` and others) by 64 runs of 20,000
cycles rather than by proof. The partition's own equivalence check (two steps,
RTL to synthesis and synthesis to placement) is run by CI.
