First full sign-off of both levels
==================================

These were the first whole runs of the sign-off command on routed layouts: the
bank as routed at 05:36 (layout commit 55c896a) and the cluster built on that
bank's views, both frozen in copies so that the flow could go on. The RTL was that
of commit 4f3258d. The cluster run left out drc, which is most of a top's run
time. Each run took about 24 minutes at four to six cores.

Bank
----

26 checks passed, among them bench, gatesim (20 of 20), coverage, mutants, equiv,
rtl, crossings, slack in both modes at every corner (setup +49.7 ps, hold +15.5
ps), clocks, electrical, routing, drc and lvs. Two failed::

    FAIL  ir     drop/VDD: 2.5311 % (at most 1), 17.7 mV at u_walker.g_bitmap[0].u_bitmap.u_ram (63.083, 28.464)
                 drop/VSS: 2.3967 % (at most 1), 16.8 mV at u_walker.g_bitmap[0].u_bitmap.u_ram (63.083, 27.696)
    ERROR record runs/signoff.csv has no row for agg_bank

The worst drop sits on the bitmap SRAMs in the south band, which are narrower
(6.08 um) than the pitch of the bank's M5 straps, so few straps reach their M4
supply stripes. That run also had no SRAM power set, which the configuration now
gives (3.0 mW for each table SRAM and 0.5 mW for each bitmap SRAM), so the real
drop is higher. The grid is being reworked with SRAM grids of their own.

Eight control mutants and drawn mutants survived within the bars (26 of 30 and
14 of 20 needed), among them the sample/eviction priority flag of the slot
scheduler (``u_issue.prefer_sample``) and the credit count-down of the command
queue. They change arbitration and timing but no output that the bench checks,
and are listed as open.

Cluster
-------

20 checks passed, among them bench, coverage, mutants, equiv, lvs, routing,
slack (setup +14.6 ps, hold +17.0 ps), clocks and electrical. The failures and
what followed:

=========  ============================================================  ===========================================
check      report                                                        follow-up
=========  ============================================================  ===========================================
structure  6 constant outputs (``m_axis_tdata[255:250]``), 66 unread     listed under ``[[allow]]`` with the
           inputs (``reg_addr[1:0]``, ``reg_wdata[31:1]``,            s  pecification's reason; passed on rerun
           reserved ingest bits, ``s_axis_tlast``)
crossings  3,458 unlisted crossings of the register handshake, and       synchroniser and qualified entries, and the
           ``rst_core_n`` reaching the banks' pins                       banks' own synchronizers; passed on rerun
gatesim    every run fails on the synthesized top: register reads        under investigation
           return 0 or an earlier read's data, ``s_axis_tready`` is
           1 during core reset
rtl        3 outputs and 777 registers differ                            the layout predates the RTL commits that
                                                                         followed it (reset-gated port outputs and
                                                                         the merge floor keys); needs a new layout
power, ir  ``fakeram_256x128`` is not a macro of this layout             only the top's own SRAMs take a set power
goals      ``bench_evict_records_per_kcycle`` 998 (at least 1000)        merge floor keys, 1000 since commit 6a729fc
levels     the bank's run failed and its RTL has changed since           needs the bank signed off first
record     no row in ``runs/signoff.csv``                                written by the final run
=========  ============================================================  ===========================================
