run,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC count,area (um2),cells
gpl-td-kept,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,-
gpl-td-virtual,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,132465 at synthesis
place-1,uncommitted RTL before ffd9d7d,detailed placement,-148.8,-722.1,-13.5,-,-,-,-
place-2,uncommitted RTL before ffd9d7d,detailed placement,-117.7,-52.9,-13.5,-,-,21687,139190
ci-1,dd8172b,detailed placement,-35.4,-2.32,1.8,0,-,19236,119624
ci-2,df48541,detailed placement,-145.6,-90.75,1.2,-,-,19190,-
vt-1,dd8172b,Vt swap on the placed database of ci-1 (stopped before repair),-113.7,-1.93,-,-,-,-,-
vt-2,dd8172b,Vt recovery and repair on the placed database of ci-1 (not legalized),-3.2,-0.003,-,-,-,-,115078 without taps
ci-3,dd8172b,detailed placement,-5.7,-0.157,1.8,0,-,19245,119677
fp-1 cts,dd8172b (placement of ci-3),clock tree and repair (placement parasitics),-41.4,-2.32,-1.2,-,-,19794,125197
fp-1 grt,dd8172b (placement of ci-3),global route and hold repair (global-route parasitics),-86.5,-20.22,5.0,0,-,19814,-
fp-1,dd8172b (placement of ci-3),GDS and whole sign-off run (extracted parasitics),-42.6,-8.12,-2.4,0,0,16027 cells + 3652 macros,120816
fp-2,dd8172b (placement of ci-3),ECO on fp-1's routed database (slew and hold) and whole sign-off run,-40.4,-7.34,1.1,0,0,16041 cells + 3652 macros,121000
fp-3 placed,9ef1077 (make signoff from a clean clone),detailed placement (placement parasitics),-63.1,-7.16,-,-,-,-,-
fp-3,9ef1077 (make signoff from a clean clone),detailed route; stopped at the extraction before the ECO (trunk net names); sign-off timing on the renamed route,-109.8,-28.88,-2.7,0,0 router violations,-,-
fp-4 placed,08649d2 (make signoff from a clean clone),detailed placement (placement parasitics),-61.3,-18.46,-13.1,-,-,19231,-
fp-4 cts,e09623e (resumed after placement),clock trees and repair (placement parasitics),-69.9,-15.84,-8.1,-,-,19761,-
fp-4 grt,e09623e,global route and hold repair (global-route parasitics),-103.0,-44.58,0.2,0,-,19786,-
fp-4,1b038ff (resumed at the ECO),ECO (every signal net routed again); GDS; whole sign-off run and own checks (extracted parasitics),-81.1,-19.0,-4.1,0,0,16011 cells + 3652 macros,120437
pl-1 to pl-15,fp-4's netlist and databases,global placement trials: threads; density grid; timing-driven; lane regions (runs/placement_closure.rst),-370.6 best case before repair,-,-,-,-,-,-
ci-4,4a99eba (flow-ci stops after stitching),global placement and scan stitching; placed checks; early sign-off PASS,-,-,-,-,-,-,-
ir-0,fp-4's final database,IR at the Liberty macro power with fp-4's grid (runs/ir_closure.rst),-,-,-,-,-,-,-
ir-1,470a7db grid on fp-4's final database,IR with the centred bumps and the denser grid (runs/ir_closure.rst),-,-,-,0,-,-,-
rp-1 to rp-7,fp-4's databases,repair trials after the tree; at global route; in the ECO before its route; Vt recovery (runs/setup_closure.rst; runs/vt_recovery.rst),-69.4 (ECO before routing),-12.76,5.0,-,-,-,-
cts-1,4718c5b trees on fp-4's placement,clock trees and repair (placement parasitics; runs/clock_closure.rst),-70.9,-13.3,-12.8,-,-,-,-
pre placed,4a99eba scripts on the netlist of 0548f0e,detailed placement (placement parasitics),-6.2,-0.027,-11.7,-,-,20408 cells and macros,127759
pre cts,f76bb5e (fp-4's trees; new repair),clock trees and repair (placement parasitics),10.7,0.0,3.4,-,-,-,-
pre grt,f76bb5e,global route and repair (global-route parasitics),-8.8,-0.025,-0.7,0,-,20866 cells and macros,-
fp-5 placed,b0a4fcb (make signoff from a clean clone beside the checkout),detailed placement (placement parasitics),-6.2,-0.027,-11.7,-,-,20408 cells and macros,127759
fp-5 cts,b0a4fcb,clock trees and repair (placement parasitics),10.7,0.0,2.4,-,-,-,-
fp-5 grt,b0a4fcb,global route and repair (global-route parasitics),-13.8,-0.069,1.3,0,-,-,-
fp-5,b0a4fcb (uninterrupted),ECO; Vt recovery; GDS; whole sign-off run and own checks (extracted parasitics); SIGNOFF FAIL,-4.8,-0.005,-13.0,0,42710 router violations after the ECO's extraction,17079 cells + 3652 macros,127301
fp-5-route,b0a4fcb scripts on fp-5's 5_2_route.odb,fill; GDS (no joined path in the stream); sign-off drc PASS,-,-,-,-,-,-,-
fp-5b,b0a4fcb resumed at the ECO with 72b4f67; sign-off from 678b696,ECO; Vt recovery on sign-off's extraction; GDS; whole sign-off run (--record) and own checks; SIGNOFF OPEN,-4.8,-0.005,-13.0,0,0,17079 cells + 3652 macros,127301
ref-order,5a86c29 (flow mode) on fp-5b's final.odb and sign-off's extraction,timing only: SDC read before and after the parasitics; shift hold at in_data[86] FF +4.43 and -11.66 ps,-,-,-11.66,-,-,-,-
vt-up,322873e Vt recovery stage on fp-5b's 5_3_eco.odb and sign-off's extraction,setup Vt swap (2 cells) and Vt recovery,9.3,0.0,-11.66,-,-,-,127301
eco-test,322873e ECO on fp-5's 5_2_route.odb up to its reroute,ECO repair: 142 slew buffers; 66 hold buffers; flow-mode hold at in_data +5.08 ps FF,9.18,0.0,5.0,-,-,-,-
fp-6 cts,322873e,clock trees and repair (placement parasitics),10.7,0.0,2.4,-,-,-,-
fp-6 grt,322873e,global route and repair (global-route parasitics),-18.1,-0.125,0.6,0,-,-,-
fp-6,322873e (uninterrupted),ECO; Vt recovery; GDS; whole sign-off run and own checks (extracted parasitics); SIGNOFF PASS,7.7,0.0,1.7,0,0,17108 cells + 3652 macros,127617
fp-6-record,9d48aab on fp-6's database (sign-off --record),whole sign-off run with the bench of 9d48aab; SIGNOFF PASS; record written,7.7,0.0,1.7,0,0,17108 cells + 3652 macros,127617
fp-6-release,0e5bcbf on fp-6's database (sign-off --release),whole sign-off run with the release bars; SIGNOFF PASS,7.7,0.0,1.7,0,0,17108 cells + 3652 macros,127617
fp-7,65fa2b8 (uninterrupted),ECO; Vt recovery; GDS; whole sign-off run and own checks; databases identical to fp-6; SIGNOFF PASS,7.7,0.0,1.7,0,0,17108 cells + 3652 macros,127617
ir-x00,fp-6's final database (322873e),IR with the bump array shifted +0 um along x: VDD 1.61% VSS 1.57% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x05,fp-6's final database (322873e),IR with the bump array shifted +5 um along x: VDD 2.02% VSS 1.54% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x10,fp-6's final database (322873e),IR with the bump array shifted +10 um along x: VDD 2.42% VSS 2.54% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x15,fp-6's final database (322873e),IR with the bump array shifted +15 um along x: VDD 2.83% VSS 2.55% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x20,fp-6's final database (322873e),IR with the bump array shifted +20 um along x: VDD 3.24% VSS 2.21% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x25,fp-6's final database (322873e),IR with the bump array shifted +25 um along x: VDD 1.46% VSS 1.85% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x30,fp-6's final database (322873e),IR with the bump array shifted +30 um along x: VDD 1.55% VSS 1.98% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x35,fp-6's final database (322873e),IR with the bump array shifted +35 um along x: VDD 2.72% VSS 2.33% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x40,fp-6's final database (322873e),IR with the bump array shifted +40 um along x: VDD 2.34% VSS 2.32% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-x45,fp-6's final database (322873e),IR with the bump array shifted +45 um along x: VDD 1.93% VSS 1.60% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x00,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +0 um along x after the M8/M9 strengthening: VDD 1.55% VSS 1.54% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x05,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +5 um along x after the M8/M9 strengthening: VDD 1.92% VSS 1.51% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x10,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +10 um along x after the M8/M9 strengthening: VDD 2.28% VSS 1.59% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x15,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +15 um along x after the M8/M9 strengthening: VDD 2.66% VSS 2.46% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x20,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +20 um along x after the M8/M9 strengthening: VDD 1.44% VSS 2.13% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x25,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +25 um along x after the M8/M9 strengthening: VDD 1.43% VSS 1.80% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x30,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +30 um along x after the M8/M9 strengthening: VDD 1.52% VSS 1.90% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x35,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +35 um along x after the M8/M9 strengthening: VDD 2.63% VSS 2.23% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x40,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +40 um along x after the M8/M9 strengthening: VDD 2.27% VSS 1.53% (runs/ir_phases.rst),-,-,-,-,-,-,-
ir-pdn-x45,fp-6's final database with eco/pdn_strengthen.tcl,IR with the bump array shifted +45 um along x after the M8/M9 strengthening: VDD 1.88% VSS 1.57% (runs/ir_phases.rst),-,-,-,-,-,-,-
eco1-1,working tree of 2f4c822 on fp-7's build/flow (make eco ECO_CORES=8),ECO 1: netlist patch; placement with old cells locked; scan stitch; route of touched nets; grid strengthening; repair; Vt recovery; fill; GDS (runs/eco1.rst),7.8,0.0,1.8,-,-,-,127631
eco1-1-partial,2f4c822 on eco1-1's final database,sign-off frozen routing placement equiv crossings structure: equiv crossings structure placement pass; routing fails with 419 violations; frozen fails on the M8 and M9 layers and its except list,-,-,-,-,419,-,127631
r10-1,8ce3fb9 (make gds NUM_CORES=12),release 1.0 rebuilt to the GDS in this checkout; not byte for byte fp-6,-,-,-,0,0,-,-
r10-1-timing,8ce3fb9 on r10-1's final database,sign-off --only parasitics and timing with the lock's shift constraints; both modes pass,10.8,0.0,3.7,-,-,-,-
study-tracking,ea531ba,model/study_tracking.py: 64 draws of the tone-step stimulus (runs/study_tracking.txt),-,-,-,-,-,-,-
study-tracking-seed11,f7b2b56,model/study_tracking.py --seed 11: 64 other draws of the tone-step stimulus; first change s+2 in 23 s+3 in 32 s+4 in 7 s+5 in 2 and against the step in 1; hold within 7 steps (runs/study_tracking_seed11.txt),-,-,-,-,-,-,-
eco1-3,7552109 working tree on r10-1's build/flow (make eco ECO_CORES=8),ECO 1 with both RTL patches: patch 2879 added 1183 removed; placement; scan; first route pass 0 router violations (3019 s); route check not finished; later stages not run (runs/eco1.rst),-,-,-,-,0 router violations,-,-
eco1-function,5456e66 on build/eco1/src,sign-off --only lock design bench coverage mutants size on release 1.1's patched sources: all pass (bench 17 of 17; mutant survivor 16 as in 1.0),-,-,-,-,-,-,122580 at synthesis
ir-r10-x00,5456e66 on r10-1's final database,sign-off --only power ir at the centred bump phase: VDD 1.61% VSS 1.57% at 102.61 mW (as fp-6),-,-,-,-,-,-,-
ir-req-1,5456e66 on r10-1's final database,own IR analysis at the requirements' macro power over ten x phases: all pass; worst VDD 1.24% at +20 um (runs/ir_requirements.txt),-,-,-,-,-,-,-
ir-req-lib-1,5456e66 on r10-1's final database,own IR analysis at Liberty macro power: 14 to 24% under sign-off; fails +10 +15 +20 +35 um (runs/ir_requirements.txt),-,-,-,-,-,-,-
ir-x20-r2,7cd50c8 on r10-1's final database,sign-off 1.6d power and ir at +20 um again: VDD 3.24% VSS 2.21% at 102.61 mW as ir-x20 (runs/ir_phases.rst),-,-,-,-,-,-,-
eco1-3-route-check,5456e66 on eco1-3's 5_route.odb,sign-off --only routing: no open or short; 233 markers (207 Corner_Spacing); a second route pass over 2431 nets stopped at 102 router violations after 10 iterations (runs/eco1.rst),-,-,-,-,233,-,-
eco1-4,198a1e0 on eco1-3's 3_place.odb (make eco ECO_CORES=10 ECO_ROUTE_CHECK=0),repair before the route -397.8 to -8.2 ps on estimates; route 0 router violations (2215 s); routed func setup -198.3 ps hold -33.4 ps; 6_repair reached -86.3 ps and stopped in hold repair (RSZ-3009) (runs/eco1.rst),-198.3,-4.28,-33.4,-,221,-,-
eco1-5,7b5053b on eco1-4's 5_pdn.odb,repair after the route with buffering: setup +0.06 ps and hold +2.4 ps on the routed extraction with the changed nets estimated; its route (3506 s) left 4 M2 shorts; the Vt stage's sign-off extraction failed on 6 nets without parasitics (runs/eco1.rst),0.06,-,2.4,-,4 router violations,-,-
eco1-6,7cd50c8 on eco1-4's 5_pdn.odb,repair after the route and its route again: 375 nets listed (the 6 open nets of eco1-5 among them); the route's 4 M2 shorts mended by a second route of 49 nets; sign-off parasitics pass; routed func setup -197.4 ps hold +3.0 ps FF; sign-off routing 365 markers no open or short; a marker pass holding wires reached 46 GB and was stopped (runs/eco1.rst),-197.4,-1.44,3.0,-,365,-,-
eco1-6-logic,ec3d8cd on eco1-6's 6_repair.odb,sign-off frozen goals placement structure crossings macros grid: frozen fails only on M1 (5489 new VIA12) and crossings on a synchronizer first stage in shift mode; goals 2969 added 1183 removed 5989 nets rerouted (runs/eco1.rst),-,-,-,-,-,-,-
r10-crossings,56c65c5 on r10-1's final database,sign-off 1.6d crossings: fails in shift mode on u_status_acknowledge_sync's first stage (signoff/pending),-,-,-,-,-,-,-
r10-layout,56c65c5 on r10-1's final database,sign-off 1.6d structure placement macros grid antenna: pass (antenna N/A: the kit has no antenna rules),-,-,-,-,-,-,-
eco1-7,56c65c5 in build/eco1b from eco1-4's 3_place.odb,repair before the route with own footprints (cells moved median 0.22 um); 7 synchronizer second stages reordered; route 0 router violations (1859 s); routed func setup -142.0 ps hold -33.3 ps FF; 6_repair stopped twice on signal 11 in grt::GlobalRouter (runs/eco1.rst),-142.0,-3.78,-33.3,-,-,-,-
eco1-place-exp,56c65c5 scratch sessions on eco1-4's 2_patch.odb,patch cells by the global placer with released cells fixed: estimates -371.9 ps (nearest fill -397.8 ps); half perimeter of patch nets 24443 um against 39890 um (runs/eco1.rst),-371.9,-15.15,-,-,-,-,-
eco1-6-pass2,7cd50c8 on eco1-6's 6_repair.odb,a route of only the 559 nets of the 365 markers: sign-off routing 238 markers and 1 short (M4) none a pair of eco1-6's; 159 of 237 by a patch of the routed net and 66 by one of the held net (runs/eco1.rst),-,-,-,-,239,-,-
eco1-6-pass2b,7dec62a on eco1-6's 6_repair.odb,a route of the same 559 nets with the held copies carrying their router patches: sign-off routing 208 markers (all corner spacing; 53 M2 150 M3 4 M4 1 M5) and no open or short (runs/eco1.rst),-,-,-,-,208,-,-
eco1-6-equiv,ac53cf2 on eco1-6's 6_repair.odb,sign-off equiv: pass; 11316 registers 217 outputs 1318 macro inputs proved equal to build/eco1/1_synth.v with scan_en = 0 and test_mode = 0 (runs/eco1.rst),-,-,-,-,-,-,-
eco1-6-rtl,574cb77 on eco1-6's 6_repair.odb,sign-off rtl: pass; 217 outputs and 11577 of 11733 registers proved equal to the patched RTL and the other 156 compare points over 64 random runs of 20000 cycles with no difference (runs/eco1.rst),-,-,-,-,-,-,-
eco1-8,patches of eaa4e77 in build/eco1c,"7_vt on 6_fix.odb: func setup -35.6 ps at SS (TNS -0.68 ns), hold -16.3 ps at FF, both at the new DEPTH registers; sign-off routing 159 markers after the repair's route (runs/eco1.rst)",-35.6,-0.68,-16.3,-,159,-,-
eco1-8-near,eco1-8's 6_repair.odb,"marker pass with ECO_HOLD=near: 22136 held nets plain, 37 GB, stopped in the first iteration on DRT-1231 (runs/eco1.rst)",-,-,-,-,-,-,-
eco1-8-fix,eco1-8's 6_repair.odb,"eco/eco_corner_fix.tcl extended 124 line ends: sign-off routing 35 markers (27 corner spacing, 8 end of line at the DEPTH registers), exactly those left, no open or short (runs/eco1.rst)",-,-,-,-,35,-,-
eco1-8-fix2,eco1-8's 6_repair.odb,"eco/eco_corner_fix.tcl with a 1 nm run where 10 nm has no room: 125 ends extended, sign-off routing 34 markers, exactly those left (runs/eco1.rst)",-,-,-,-,34,-,-
eco1-9,181191c on eco1-8's 2_patch.odb (build/eco1d),"new flops drawn towards their clock leaf buffers: routed 5_pdn before the repair func setup -99.5 ps and hold -75.7 ps at SS, hold -60.8 ps at FF (runs/eco1.rst)",-99.5,-2.98,-75.7,-,-,-,-
eco1-9-repair,d50f697 on eco1-9's 5_pdn.odb (build/eco1d),"retap of the DEPTH reset select and second hold repair of released endpoints; after route, corner fix and 7_vt: func setup -2.2 ps at SS (TNS -2.6 ps, two released u_farrow clock-gate enables), hold +3.2 ps at FF; sign-off routing 144 markers after the route, 25 left after the corner fix (runs/eco1.rst)",-2.2,-0.0026,3.2,-,25,-,-
eco1-9-signoff,d50f697 (goals of ec9a482) on build/eco1d/final.odb,"whole sign-off: SIGNOFF FAIL, 26 pass; slack -2.2 ps at SS (2 released endpoints), clock-pin slew 109.7 ps at TT (58 new flops), routing open with 25 markers, record; hold +3.2 ps at FF in func and shift; frozen 523 added, 223 removed, 1519 nets rerouted (runs/eco1.rst, runs/eco1_9_reports.txt)",-2.2,-0.0026,3.2,-,25,17155,-
r10-2,83938b9 (make gds NUM_CORES=12; flow as 8ce3fb9),"release 1.0 rebuilt to the GDS on a new machine, 4 h 0 min",-,-,-,-,-,-,-
r10-2-corner-gaps,a214218 on r10-2's final.gds,"own corner gap check (make corner-gaps): no gap under 20 nm on M2 (579,337 shapes) or M3 (401,891) over the whole die, 65 s; a copy with two 18.7 nm M2 gaps drawn in lists both",-,-,-,-,0 corner gaps,-,-
r10-2-metal-gaps,8194b91 on r10-2's final.gds,"own metal gap check (make metal-gaps) over the whole die: 49 faults, 9 M3.S.2 (21 nm) and 40 M4.S.3 and S.4 (17 or 19 nm), all beside VDD grid via pads; none on M2 and no corner gap; 107 s, 1.1 GB",-,-,-,-,49 metal gaps,-,-
eco1-10,d8b9edb to a710fc6 on r10-2's database (make build/eco1/final.gds NUM_CORES=12),"new leaf buffers for crowded dsp_clk leaves, one shared retap buffer, load isolation on reload_hold; repair's route clean, sign-off routing 147 corner markers, corner fix extended 123 and left 24; second fix round stopped at 1,484 router violations; 7_vt setup +7.7 ps at SS, hold +3.1 ps at FF (runs/eco1.rst)",7.7,0,3.1,-,24,-,-
eco1-10-signoff,a710fc6 on build/eco1/final.odb,"whole sign-off (signoff 1.6d, 2,657 s): SIGNOFF FAIL, 26 pass; slack and clocks met but their pending rows named for removal; routing open (24 corner markers), record open; clock-pin slew 52.6 ps at TT; own checks: metal gaps 78 faults, dsp_clk latest 356.0 ps at SS (69 over 350), scan flush 8 of 8 (runs/eco1.rst, runs/eco1_10_reports.txt)",7.7,0,3.1,-,24,-,-
eco1-10-fix-trial,6d3a0ce on eco1-10's 6_repair.odb,"corner fix on the 147 markers of sign-off's routing check of the repair's route: ends of 145 extended, the other 2 carried past each other by those extensions; no routing check of the result",-,-,-,-,-,-,-
eco1-10-keepout-trial,54ce2ed on eco1-10's 6_repair.odb,"keep-out zones (302 s) and route: 140 nets in zones (3 M3 pad, 105 M4 pad, 32 trunk), route 1,413 s, 35.7 GB, no router violation; not checked by sign-off or the metal gap check",-,-,-,-,-,-,-
eco1-10-leafvt-trial,b6ae572 on eco1-10's 6_fix.odb and its extraction,"leaf buffer Vt swap: eco1_clock_leaf_buffer_3 to SLVT, its latest register 356.0 to 348.8 ps; setup +7.67 ps and hold +3.10 ps unchanged",7.67,-,3.10,-,-,-,-
r10-3,eae0371 (make gds NUM_CORES=12; flow as 8ce3fb9),"release 1.0 rebuilt to the GDS on a new machine, 4 h 5 min, for run eco1-11",-,-,-,-,-,-,-
eco1-11,eae0371 to 4_scan and de9e6f9 from 5_route on r10-3's database (make build/eco1/final.gds NUM_CORES=12),"release 1.1 with the keep-out stage, the corner fix of 6d3a0ce and the leaf buffers' placement and Vt; first route stopped on DRT-1231 with no pin in the error (mended at de9e6f9); not finished when recorded",-,-,-,-,-,-,-
study-pullin,704fcf0 (model/study_pullin.py --order 2 and 4 on the model of 31bf69a; before the mend on the model of 71db0be),"pull-in after a dsp reset with a steered synthesizer, QPSK 30 dB, tones 0.15 UI at 3.7 MHz and 0.08 UI at 8.9 MHz, D 279, 96 windows; figures in runs/study_pullin.txt",-,-,-,-,-,-,-
eco1-bench-12,31bf69a (signoff run on the patched copy --only lock,design,bench),"release 1.1 with the wrap, the hold-off and the start vector: 17 of 17 bench items pass; pullin delay 0.039 sample, word 2 LSB, ratio 0.168; ff_start_far 0.101; ff residual 0.087 at D 279 and 511, 0.174 at D 262; loop latency 19 cycles",-,-,-,-,-,-,-
r10-4,71db0be (make gds NUM_CORES=12; flow as 8ce3fb9),"release 1.0 rebuilt to the GDS on an empty machine for run eco1-12, 5 h 10 min beside the function work, the studies and a CI run",-,-,-,-,-,-,-
eco1-12,31bf69a and e9f7fc0 (make build/eco1/final.gds NUM_CORES=12) on r10-4's database,"release 1.1's present patches with the layout mends of eco1-11; 146 new registers, 9 gone; the patch adds 4,803 cells and removes 2,541 (6,507 nets), inflated by a register that the new synthesis merged (commit_window[1]); running at 3_repair when recorded",-,-,-,-,-,-,-
