Sign-off open on the IR rows alone
==================================

``make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10`` in a fresh clone of commit 83ab0b5, with an empty build
folder: every stage from synthesis to GDS, the repair stage, sign-off and the project's own scripts in one
command, exit status 0, 192 min 35 s wall time (6 threads through global route, 12 in detailed routing). The
flow's scripts are those of run 014 (a65f886); only signoff/pending differs, without the two electrical rows
that run 014 found empty. The hand-off read-back in KLayout and the model comparison, added in 9ddf68d and
cab2bc7, ran afterwards with ``make handoff`` on this run's database in the same clone at cab2bc7.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  routing      5 of 5 items passed, 553 s
   OPEN  ir           0 of 2 items passed, 567 s
         fail drop/VDD: 10.893 % (at most 3), 68.6 mV at gen_bank[3].u_bank.macro[0].u_update.u_sram.u_macro (224.22, 18.048) [open: tool: ...]
         fail drop/VSS: 9.3875 % (at most 3), 59.1 mV at gen_bank[3].u_bank.macro[0].u_update.u_sram.u_macro (224.22, 17.664) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 696 s
   SIGNOFF OPEN safflower_its (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every check but ``ir`` passes; ``ir`` is open only under its two ``tool:`` rows of signoff/pending. ``lock`` is
not applicable in a clone outside the project's folder.

The run repeats run 014 to the figure, as the flow runs at fixed thread counts: 23,663 violations after the
first detailed-route iteration, 0 at the end (7,887 s, peak 31.5 GB), the repair stage at +6.07 ps setup and
+2.76 ps hold with nothing to repair, 604,100 um of wire, and runs/signoff.csv unchanged by ``--record``. The
layout picture drawn from this run's final database is byte for byte the one of run 014.

Worst slack from sign-off's ``slack`` check (estimates where a path crosses a macro: typical-only SRAM views)::

   setup/func/SS   0.016686 ns  dlv_ready to u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_/D
   setup/func/TT   0.17844 ns   dlv_ready to u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_/D
   setup/func/FF   0.27119 ns   dlv_ready to u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_/D
   hold/func/FF    0.002759 ns  u_walker.dt_fill_base[26]$_DFFE_PP_/QN to u_dtc.fill_base_held[26]$_DFF_P_/D
   hold/func/TT    0.006366 ns  m_axi_rdata[95] to u_walker.r_data[76]$_DFF_P_/D
   setup/shift/SS  0.65354 ns   rst_n to u_reset.u_rst_sync.stage1$_DFF_P_/D
   hold/shift/FF   0.002493 ns  scan_in[12] to gen_bank[2].u_bank.macro[0].u_update.forward_data[6]$_DFF_P_/SI
   hold/shift/SS   0.00776 ns   scan_in[12] to gen_bank[2].u_bank.macro[0].u_update.forward_data[6]$_DFF_P_/SI

Slew and capacitance: 0 pins over in both modes at every corner; worst slew 289.1 ps at SS (``_93094_/Y``),
worst load 19.23 fF at FF (``_57128_/Y``). ``clk`` port-register skew 14.3 ps at SS. Power 101.8 mW at SS.
Coverage 99.8% lines and 99.8% branches; mutants 29 of 30 and 19 of 20, survivors 5 and 106 as before. DRC ran
on 76 of the die's 378 windows, as sign-off samples them.

Own scripts
-----------

- Floorplan and target check on the final database: clean; utilization 55.91%, SLVT 7,976 of 64,603 standard
  cells (12.3%), 16 chains on one clock each (15 of 692 or 693 flops on ``clk``, 80 on ``cfg_clk``).
- Scan shift through all 16 chains: PASS; the planted chain faults were caught.
- Four-state simulation at three ``cfg_clk`` phases: PASS, five control outputs known from the fifth edge of
  their clock after reset; planted faults caught.
- ``make ir-assumed``: 33.0 mW at SS, 22.2 mW of it in the macros; 2.7805% (17.5 mV) on VDD and 2.4492%
  (15.4 mV) on VSS, at ``clkbuf_sram_13``.
- ``make handoff`` at 83ab0b5 in the run, then at cab2bc7: every view read back clean, every planted fault
  reported. The GDS read in KLayout (``handoff_gds: clean``): outline and DIEAREA 267.84 x 133.92 um, 160,749
  instances of 169 cells as in the netlist with supplies and 836,925 via instances, 411 signal pin labels at
  their pin shapes, nothing below M5 in the keep-out apart from the placement-blockage box on 31/0.

Timing models against the block (``make handoff-compare``, model minus block, positive where the model is
optimistic)::

   compare SS input setup: 214 ports, model minus flat from 0.0 to 35.8 ps, median 22.8
   compare SS output hold: 103 ports, model minus flat from 53.0 to 71.2 ps, median 65.5
   compare FF input hold: 212 ports, model minus flat from 0.0 to 15.3 ps, median 13.5
   compare FF output setup: 103 ports, model minus flat from -1.7 to 4.9 ps, median 2.9
   compare FF output hold: 103 ports, model minus flat from 29.7 to 40.2 ps, median 36.3

The models follow the block without its derates and with one delay table per output; a FF model written with
the late derates set to the early ones gave the same figures. The margins are in the integration notes.
