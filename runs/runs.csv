run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
synth-1,frozen RTL at SQ_DEPTH 18,synthesis,5.0,0.0,not run,not run,not run,27299,not run,synth-1.rst
place-1,synthesis of 14:45,detailed placement,-268.9,-20285.7,not run,not run,not run,28935,55,place-2.rst
place-2,synthesis of 14:45,detailed placement,-169.5,-9753.3,not run,274,not run,28762,54,place-2.rst
place-3,synthesis of 14:57,detailed placement,-225.4,-12978.5,not run,49,not run,28854,54,place-4.rst
place-4,synthesis of 14:57,detailed placement,-171.5,-9838.9,not run,231,not run,28863,54,place-4.rst
place-5,synthesis of the RTL of 15:13,detailed placement,46.5,0.0,not run,303,not run,28930,55,place-5.rst
place-6,synthesis of 14:57,detailed placement,-174.6,-10167.4,not run,337,not run,28857,54,place-5.rst
place-7,synthesis of the RTL of 15:47,detailed placement,47.7,0.0,not run,227,not run,28844,54,place-5.rst
place-8,synthesis of the RTL of 16:06,detailed placement,64.1,0.0,not run,136,not run,28855,54,place-5.rst
place-9,synthesis of the RTL of 16:20,detailed placement,69.1,0.0,not run,373,not run,28877,55,place-5.rst
cts-1,synthesis of the RTL of 16:20,clock tree,1.2,0.0,15.0,not run,not run,not kept,not kept,cts-1.rst
cts-2,synthesis of the RTL of 16:38,clock tree,-31.8,-382.9,15.0,not run,not run,30078,56,cts-1.rst
cts-3,synthesis of the RTL of 16:38,clock tree,-31.8,-382.9,15.0,not run,not run,30078,56,cts-1.rst
cts-4,synthesis of the RTL of 16:38,clock tree,-31.8,-382.9,15.0,not run,not run,30078,56,cts-1.rst
cts-5,synthesis of the RTL of 16:38,clock tree,2.3,0.0,15.0,not run,not run,30106,56,cts-1.rst
grt-1,synthesis of the RTL of 16:38,global route,13.7,0.0,15.0,161,not run,30332,56,grt-1.rst
grt-2,synthesis of the RTL of 16:38,global route,15.3,0.0,15.0,25,not run,not kept,not kept,grt-1.rst
grt-3,synthesis of the RTL of 16:38,global route,11.3,0.0,15.0,24,not run,30392,57,grt-1.rst
grt-4,synthesis of the RTL of 16:38,global route,10.2,0.0,15.0,4877,not run,30386,56,grt-1.rst
grt-5,synthesis of the RTL of 16:38,global route,8.9,0.0,15.0,1,not run,30344,56,grt-1.rst
route-1,synthesis of the RTL of 16:38,detailed route,8.9,0.0,15.0,1,21,30344,56,route-1.rst
place-10,synthesis of the frozen RTL with the frozen outline,detailed placement,9.9,0.0,not run,94,not run,29315,54,route-1.rst
full-1,synthesis of the frozen RTL,final,29.6,0.0,11.7,4,0,30277,56,route-1.rst
full-2,synthesis of the frozen RTL,final,28.4,0.0,12.4,1,0,30264,56,route-1.rst
full-3,synthesis of the frozen RTL with the frozen outline,final,28.4,0.0,12.4,1,0,30264,56,route-slack.rst
route-slack,synthesis of the frozen RTL with the frozen outline,sign-off timing of full-3,19.2,0.0,9.6,1,0,30264,56,route-slack.rst
full-4a,synthesis of the frozen RTL with the frozen outline,final,21.4,0.0,9.6,3,0,30315,56,grid-1.rst
full-4b,synthesis of the frozen RTL with the frozen outline,final,12.2,0.0,12.0,6,0,30292,56,grid-1.rst
signoff-1,synthesis of the frozen RTL with the frozen outline,full sign-off of full-3,19.2,0.0,9.6,1,36,30264,56,signoff-1.rst
signoff-2,synthesis of the frozen RTL with the frozen outline,sign-off of full-4 in parts,13.8,0.0,11.3,6,0,30292,56,signoff-2.rst
full-5,synthesis of the frozen RTL with the frozen outline,final,22.7,0.0,8.4,2,0,29991,56,hold-1.rst
full-6,synthesis of the frozen RTL with the frozen outline,final,23.1,0.0,8.1,7,0,29682,55,hold-1.rst
signoff-3,synthesis of the frozen RTL with the frozen outline,sign-off slack of full-6,23.0,0.0,8.0,7,0,29682,55,hold-1.rst
full-7,synthesis of the frozen RTL with the frozen outline,final,22.8,0.0,8.1,7,0,29683,55,hold-1.rst
signoff-4,synthesis of the frozen RTL with the frozen outline,whole sign-off of full-7 with --record,24.0,0.0,8.0,7,0,29683,55,signoff-4.rst
release-1,synthesis of the frozen RTL with the frozen outline,whole sign-off of full-7 with --release,24.0,0.0,8.0,7,0,29683,55,release-1.rst
eco-1,patched RTL (ID revision 2) as an ECO on the routed full-7 database,ECO and final,22.8,0.0,8.1,not run,0,29683,55,eco-1.rst
signoff-5,frozen RTL for full-7 and its patched copy for eco-1,whole sign-off of full-7 and eco-1 with --record,24.0,0.0,8.0,7,0,29683,55,signoff-5.rst
release-2,frozen RTL for full-7 and its patched copy for eco-1,whole sign-off of full-7 and eco-1 with --release,24.0,0.0,8.0,7,0,29683,55,release-2.rst
g975-trial,frozen RTL with ID revision 3; 900 MHz synthesis; 975 MHz constraints,detailed placement (slack by group),-27.2,-248.1,3.4,not run,not run,29337,54,g975-trial.rst
g975-1,grade RTL (ID revision 3); synthesis at 975 MHz; 1.0 settings,global route (slack by group),-50.3,-2315.9,9.3,not recorded,not run,not recorded,not recorded,g975-1.rst
g975-2,as g975-1; SRAM clock lead; three gate delay rounds; early port registers,global route (slack by group),-7.5,-50.8,9.1,3,not run,29788,55,g975-2.rst
g975-3,as g975-2,final; sign-off slack,-2.6,-8.6,8.9,3,0,29788,55,g975-3.rst
g975-4,as g975-2 with gate delays bounded by their registers' lag,final (slack by group),-7.7,-45.5,7.3,3,0,29749,55,g975-4.rst
g975-5,as g975-4 with the timing ECO on its routed database,ECO and final; sign-off slack,3.3,0.0,8.8,3,0,29749,55,g975-5.rst
signoff-6,frozen RTL for full-7; its patched copies for eco-1 and g975-5,whole sign-off of full-7 and eco-1 and g975-5 with --record (figures of g975-5; full-7 and eco-1 as in signoff-5),3.3,0.0,8.8,3,0,29749,55,signoff-6.rst
release-3,frozen RTL for full-7; its patched copies for eco-1 and g975-5,whole sign-off of full-7 and eco-1 and g975-5 with --release (figures of g975-5; full-7 and eco-1 as in signoff-5),3.3,0.0,8.8,3,0,29749,55,release-3.rst
compact-trial-pipes,patched RTL (ID revision 4); 900 MHz synthesis; arrangement pipes; stock reserves and 1.0 clock steps,global route (slack by group),-84.0,-8873.6,11.2,751,not run,29282,68,compact-trial.rst
compact-trial-stacks,as compact-trial-pipes with arrangement stacks,global route (slack by group),-187.7,-3932.2,3.6,2358,not run,not recorded,69,compact-trial.rst
compact-trial-pipes2,as compact-trial-pipes with the derivative's settings (1.0 reserves and tag face blockage; grade clock steps),global route (slack by group),-6.3,-13.4,11.2,26,not run,not recorded,not recorded,compact-trial.rst
compact-trial-stacks2,as compact-trial-stacks with the derivative's settings,global route (slack by group),-46.8,-709.1,8.3,19,not run,not recorded,not recorded,compact-trial.rst
compact-1,patched RTL (ID revision 4); 900 MHz synthesis; arrangement pipes with the derivative's settings,final,10.5,0.0,12.4,26,0,29613,69,compact-1.rst
compact-1e,as compact-1 with the slew and timing ECO on its routed database,ECO and final,10.5,0.0,12.4,26,0,29613,69,compact-1.rst
signoff-7,frozen RTL for full-7; its patched copies for eco-1 g975-5 and compact-1e,whole sign-off of the four with --record (1.0 and 1.1 PASS; the grade killed for memory; the derivative FAIL on clock slew; figures of compact-1e),6.8,0.0,12.0,26,0,29613,69,signoff-7.rst
compact-2,as compact-1; the clock buffers of the L2 band join its group (clock tree stage onwards),final,14.9,0.0,12.3,31,0,29609,69,compact-2.rst
compact-2e,as compact-2 with the slew and timing ECO on its routed database,ECO and final,14.9,0.0,12.3,31,0,29609,69,compact-2.rst
signoff-8,frozen RTL for full-7; its patched copies for eco-1 g975-5 and compact-2e,whole sign-off of the four with --record (all four SIGNOFF PASS; figures of compact-2e),11.1,0.0,11.9,31,0,29609,69,signoff-8.rst
release-4,frozen RTL for full-7; its patched copies for eco-1 g975-5 and compact-2e,whole sign-off of the four with --release (all four SIGNOFF PASS; figures of compact-2e; the others as in signoff-8),11.1,0.0,11.9,31,0,29609,69,release-4.rst
full-8,RTL revision (AXI4-Lite readies; two misses of one cycle; eight write path entries),final; sign-off stopped after its electrical check (slew 409 ps at a hold delay cell),9.3,0.0,7.2,not recorded,0,not recorded,56,signoff-9.rst
eco-2,patched copy of the RTL revision (ID revision 2) on full-8,ECO and final; sign-off stopped (slew of full-8),9.3,0.0,7.2,not recorded,0,not recorded,56,signoff-9.rst
compact-3,patched RTL revision (ID revision 4); 900 MHz synthesis; the derivative's settings,ECO and final; sign-off stopped after its electrical check (slew 342 ps on scan enable nets),18.4,0.0,8.6,not recorded,0,not recorded,71,signoff-9.rst
full-9,as full-8 with slew repaired after the global route stage's hold repair,final,9.0,0.0,6.7,not recorded,0,30250,56,signoff-9.rst
eco-3,patched copy of the RTL revision (ID revision 2) on full-9,ECO and final,9.0,0.0,6.7,not recorded,0,30250,56,signoff-9.rst
compact-4,as compact-3 with the ECO's slew repair seeing scan_en,ECO and final,18.4,0.0,8.6,not recorded,0,30263,71,signoff-9.rst
g975-6,patched RTL revision (ID revision 3); 975 MHz synthesis; the grade's settings,timing ECO and final (our grouping),-16.6,-114.7,8.8,not recorded,0,not recorded,not recorded,g975-6.rst
signoff-9,RTL revision for full-9; its patched copies for eco-3 and compact-4,sign-off of 1.0 1.1 and 1.3 with --record in the working build (all three SIGNOFF PASS),12.3,0.0,6.0,not recorded,0,30250,56,signoff-9.rst
g975-7,patched RTL revision (ID revision 3); 975 MHz synthesis counting the clock tree behind clock gates; the grade's settings,timing ECO and final (our grouping),4.0,0.0,8.7,not recorded,0,30355,56,g975-7.rst
signoff-10,RTL revision for full-9; its patched copies for eco-3 g975-7 and compact-4,whole sign-off of the four with --record from a clean clone (all four SIGNOFF PASS; lock N/A outside the project folder; figures of g975-7),4.8,0.0,8.2,not recorded,0,30355,56,signoff-10.rst
release-5,RTL revision for full-9; its patched copies for eco-3 g975-7 and compact-4,whole sign-off of the four with --release (all four SIGNOFF PASS; lock and record compared; figures as in signoff-10),4.8,0.0,8.2,not recorded,0,30355,56,release-5.rst
full-10,RTL with the revised error hold,final (our grouping on the flow's extraction),20.8,0.0,7.8,not recorded,0,30268,56,signoff-11.rst
eco-4,patched copy of the RTL with the revised error hold (ID revision 2) on full-10,ECO and final (sign-off figures; 2 cells and 9 nets routed again),21.4,0.0,4.4,not recorded,0,30269,56,signoff-11.rst
g975-8,patched RTL with the revised error hold (ID revision 3); 975 MHz synthesis counting the clock tree behind clock gates; the grade's settings,timing ECO and final (our grouping),10.0,0.0,8.6,not recorded,0,30337,56,signoff-11.rst
compact-5,patched RTL with the revised error hold (ID 0x4C53_5504); the derivative's settings unchanged,ECO and final (our grouping),-25.2,not recorded,not judged,not recorded,not recorded,not recorded,not recorded,compact-6.rst
compact-6,as compact-5 with synthesis counting the clock tree behind clock gates (DR-44),ECO and final (our grouping),9.5,0.0,8.4,not recorded,0,30301,71,compact-6.rst
signoff-11,RTL with the revised error hold for full-10; its patched copies for eco-4 g975-8 and compact-6,whole sign-off of the four with --record from a clean clone of 472ecbe (all four SIGNOFF PASS; lock compared; worst of the four),15.4,0.0,4.2,not recorded,0,30268,56,signoff-11.rst
