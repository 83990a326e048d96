run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells
route-1,2026-12-19,b054061,GDS and sign-off timing,143,0,-10.3,0,0,12919,87453
route-2,2026-12-19,b054061,GDS (flow timing only),123,0,10.1,0,0,12921,87501
route-3,2026-12-20,b054061,whole sign-off run,150,0,-10.3,0,434,12134,82355
route-4,2026-12-20,b054061,sign-off timing (parasitics slack electrical),150,0,6.0,0,0,12196,83305
route-5,2026-12-20,b054061,sign-off timing grid lvs (drc running),159,0,8.8,0,0,12103,82125
route-6,2026-12-20,8c770ca,whole sign-off run (depth 12),94.2,0,9.1,0,0,12348,85182
route-7,2026-12-20,db6932d,routed ECO and sign-off timing,94.2,0,9.1,0,0,12348,85183
route-8,2026-12-20,f78e99f,whole sign-off run (depth 16),113.7,0,5.8,0,0,13050,89075
route-9,2026-12-20,123e309,whole sign-off run from a clean checkout (make signoff),114.2,0,5.8,0,0,13051,89081
route-10,2026-12-20,efc5fd1,whole sign-off run from a clean checkout (make signoff; SIGNOFF PASS),112.1,0,7.8,0,0,13395,92086
eco-1,2026-12-20,9a5210e,routed ECO of the late kit update on route-10 and sign-off by groups,103.4,0,12.1,0,0,13926,93983
route-11,2026-12-20,f62e961,whole sign-off run from a clean checkout (make signoff; SIGNOFF PASS and every project check),112.2,0,7.8,0,0,13395,92086
eco-2,2026-12-20,9a5210e,routed ECO of the late kit update on route-11 and whole ECO sign-off run (SIGNOFF PASS),104.3,0,11.4,0,0,13926,93985
route-12,2026-12-20,99a323f,depth-12 layout in the working tree and sign-off by groups (all checks of logic layout decks timing pass),137.7,0,7.8,0,0,12372,84438
route-13,2026-12-20,90a72ef,make signoff from a clean clone (frozen build; every check passes but faults: two view fault entries broken in the copy),137.7,0,7.8,0,0,12372,84438
eco-3,2026-12-20,90a72ef,make signoff from a clean clone (ECO build; every check passes but faults: two view fault entries broken in the copy),137.2,0,12.9,0,0,12863,86305
route-14,2026-12-20,1c9b383,whole sign-off run of the frozen build on route-13's clean-clone build (SIGNOFF PASS),137.7,0,7.8,0,0,12372,84438
eco-4,2026-12-20,1c9b383,whole sign-off run of the ECO build on eco-3's clean-clone build (SIGNOFF PASS),137.2,0,12.9,0,0,12863,86305
route-15,2026-12-20,a34c0e7,release 1.0: make signoff --release from a clean clone (frozen build; SIGNOFF PASS),137.7,0,7.8,0,0,12372,84438
eco-5,2026-12-20,a34c0e7,release 1.0: make signoff --release from a clean clone (ECO build; SIGNOFF PASS),137.2,0,12.9,0,0,12863,86305
grade-1,2026-12-21,21ea939,speed grade: global route (stopped; floorplan repair moved 11475 flops to RVT),-4.6,not measured,not measured,5,not routed,not measured,not measured
grade-2,2026-12-21,b080792,speed grade: whole sign-off run (FAIL: faults 6 of 9 and record; every other check passed),6.1,0,5.1,1,0,12902,83904
grade-3,2026-12-21,9d1126e,speed grade: whole sign-off run with --record (SIGNOFF PASS),5.7,0,7.9,2,0,12759,82707
drc-frozen-0,2026-12-21,21ea939,drc check alone at seed 0 on route-15's layout (PASS; the release's own draw again),not measured,not measured,not measured,not measured,0,12372,84438
drc-frozen-1,2026-12-21,21ea939,drc check alone at seed 1 on route-15's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12372,84438
drc-frozen-2,2026-12-21,21ea939,drc check alone at seed 2 on route-15's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12372,84438
drc-eco-0,2026-12-21,21ea939,drc check alone at seed 0 on eco-5's layout (PASS; the release's own draw again),not measured,not measured,not measured,not measured,0,12863,86305
drc-eco-1,2026-12-21,21ea939,drc check alone at seed 1 on eco-5's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12863,86305
drc-eco-2,2026-12-21,21ea939,drc check alone at seed 2 on eco-5's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12863,86305
route-16,2026-12-21,2c12486,frozen build with the present code: whole sign-off run (SIGNOFF PASS; record 16 of 16),137.7,0,7.8,0,0,12372,84438
route-17,2026-12-21,e4798aa,release 1.1 first call from a clone with no locked copy beside it (frozen build; SIGNOFF PASS with lock not applicable; not the release),137.7,0,7.8,0,0,12372,84438
grade-4,2026-12-21,e4798aa,release 1.1 first call (speed grade; SIGNOFF PASS with lock not applicable; the call was stopped in the ECO sign-off run; not the release),5.7,0,7.9,2,0,12759,82707
route-18,2026-12-21,e4798aa,release 1.1: make signoff --release from a clean clone (frozen build; SIGNOFF PASS; record 16 of 16),137.7,0,7.8,0,0,12372,84438
eco-6,2026-12-21,e4798aa,release 1.1: make signoff --release from a clean clone (ECO build; SIGNOFF PASS; record 16 of 16),137.2,0,12.9,0,0,12863,86305
grade-5,2026-12-21,e4798aa,release 1.1: make signoff --release from a clean clone (speed grade; SIGNOFF PASS; record 16 of 16),5.7,0,7.9,2,0,12759,82707
drc-grade-1,2026-12-21,58c6e69,drc check alone at seed 1 on grade-5's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12759,82707
drc-grade-2,2026-12-21,58c6e69,drc check alone at seed 2 on grade-5's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12759,82707
route-19,2026-12-22,83e38a0,"repaired RTL, first layout, with the die sized from the new netlist (55,325 um2, every pin moved; superseded by the released outline); 19 sign-off checks alone, all PASS",142.4,0,8.9,4,0,12358,84750
grade-6,2026-12-22,83e38a0,"repaired RTL, speed grade in the released outline; the same 19 sign-off checks alone, all PASS",48.9,0,7.4,1,0,12755,82382
route-20,2026-12-22,26d92c0,"frozen build of the repaired RTL in the released outline; sign-off size, placement, bench, slack, power, routing, sdc, exceptions and constrained with --record, all PASS, figures written to runs/signoff.csv",150.4,0,7.2,2,0,12257,83551
eco-7,2026-12-22,26d92c0,"ECO of route-20 under the late kit update; the same checks with --record, all PASS",135.4,0,11.7,not measured,0,12744,85457
grade-7,2026-12-22,26d92c0,"grade-6's layout; the same checks with --record, all PASS",48.9,0,7.4,1,0,12755,82382
route-21,2026-12-22,4975f9f,release 1.2: make signoff --release from a clean clone (frozen build of the repaired RTL; SIGNOFF PASS; record 16 of 16),150.4,0,7.2,2,0,12257,83551
eco-8,2026-12-22,4975f9f,release 1.2: make signoff --release from a clean clone (ECO build; SIGNOFF PASS; record 16 of 16),135.4,0,11.7,not measured,0,12744,85457
grade-8,2026-12-22,4975f9f,release 1.2: make signoff --release from a clean clone (speed grade; SIGNOFF PASS; record 16 of 16),48.9,0,7.4,1,0,12755,82382
drc-21-1,2026-12-22,37946ae,drc check alone at seed 1 on route-21's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12257,83551
drc-21-2,2026-12-22,37946ae,drc check alone at seed 2 on route-21's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12257,83551
drc-eco-8-1,2026-12-22,37946ae,drc check alone at seed 1 on eco-8's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12744,85457
drc-eco-8-2,2026-12-22,37946ae,drc check alone at seed 2 on eco-8's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12744,85457
drc-grade-8-1,2026-12-22,37946ae,drc check alone at seed 1 on grade-8's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12755,82382
drc-grade-8-2,2026-12-22,37946ae,drc check alone at seed 2 on grade-8's layout (PASS; stock rules only),not measured,not measured,not measured,not measured,0,12755,82382
