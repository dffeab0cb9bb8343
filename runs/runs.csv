run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
R001,fpr_tile,a7b788a,placed,76.2,0.0,-3.7,-,-,2579,ideal clocks; hold at FF before the tree (scan_in to SI)
R002,fpr,e86958c,placed,77.1,0.0,52.7,-,-,56255,ideal clocks; hold at SS; area includes tiles and macros
R003,fpr_tile,4d5c9cd,routed,16.4,0.0,9.7,0,0,2711,own extracted timing; hold at FF
R004,fpr_tile,4d5c9cd,signoff,19.3,0.0,9.2,0,0,2711,SIGNOFF PASS; drc judged markers 0
R005,fpr,5dde2b3,routed,54.4,0.0,15.0,0,0,56255,own extracted timing; skew across levels 31.3 ps at SS
R006,fpr,5dde2b3,signoff,0.0,0.0,14.2,0,308,-,SIGNOFF FAIL: crossings equiv rtl gatesim routing ir record
R007,fpr,-,ir trials,37.0,0.0,15.0,0,0,-,VDD 6.91/2.79/2.11% VSS 22.89/1.77/1.40% over three grids
R008,fpr_tile,99df11f,signoff,19.3,0.0,9.2,0,0,2711,SIGNOFF PASS; drop 0.359%
R008,fpr,99df11f,signoff,0.0,0.0,10.5,0,39,4774,SIGNOFF FAIL: ir (VDD 2.176%) drc (39) lvs (4 shorts)
R009,fpr_tile,-,signoff,22.6,0.0,7.6,0,0,2711,tile abstract covers all its metal; tile SIGNOFF PASS; top lvs without shorts
R010,fpr,-,drc,-,-,-,0,0,-,cause in the abstract's pin windows; via cuts in the abstract and a 40-row strip; default draw clean
R011,fpr,-,ir trials,0.0,0.0,12.3,0,0,-,bump rows from the south edge and spine 20 sites west; VDD 1.645% VSS 1.651% on the trial layout
R012,fpr_tile,-,eco,16.4,0.0,9.7,-,0,-,no violation in any mode; routed database passed unchanged
R012,fpr,-,eco,37.0,0.0,15.0,-,0,-,no violation in any mode; routed database passed unchanged
R012,fpr_tile,-,eco (damaged copy),5.1,0.0,6.4,-,0,-,from setup -58.1 and hold -21.7 ps; sign-off +10.0 / +4.4 ps
R012,fpr,-,eco (damaged copy),9.1,0.0,8.3,-,0,-,from setup -92.8 and hold -1.0 ps; sign-off hold +4.4 ps
R013,fpr,-,netlist bist,-,-,-,-,-,-,BIST from the TAP passes on all 11 macros; 11 planted faults caught at their address
R014,fpr_tile,b8542bc,signoff,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS; drop 0.300%
R014,fpr,b8542bc,signoff,0.0,0.0,14.9,0,0,4889,SIGNOFF PASS; drop 1.798%; flat skew 49.9 ps at SS
R015,fpr_tile,b8542bc,release,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS with --release
R015,fpr,b8542bc,release,0.0,0.0,14.9,0,0,4889,SIGNOFF PASS with --release
R016,fpr_tile,be99d3a,signoff,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS; mutants 29/30 and 20/20; survivor proved masked
R016,fpr,be99d3a,signoff,0.0,0.0,14.9,0,0,4889,SIGNOFF PASS; mutants 28/30 and 16/20; six survivors proved masked
R017,fpr_tile,6841120,release,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS with --release
R017,fpr,6841120,release,0.0,0.0,14.9,0,0,4889,SIGNOFF PASS with --release
R018,fpr_tile,ebd2af8,signoff,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS; lock passed; every figure equals R016's
R018,fpr,ebd2af8,signoff,0.0,0.0,13.7,0,0,4998,SIGNOFF PASS; drop VDD 1.561% VSS 1.512% (goal 1.62%); whole-die DRC 0 violations in 837 windows; flat skew 70.0 ps at SS; combined 2.326%
R019,fpr_tile,480a823,release,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS with --release
R019,fpr,480a823,release,0.0,0.0,13.7,0,0,4998,SIGNOFF PASS with --release; goal ir_drop_pct 1.561% within 1.62%
R020,fpr_tile,fedbd81,signoff,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS; every figure equals R018's
R020,fpr,fedbd81,signoff,0.0,0.0,13.1,0,0,5021,SIGNOFF PASS; functional ECO on R018's top; frozen 11 of 11 (226 added 32 removed 0 moved); drop VDD 1.561%; flat setup +30.6 hold +9.1 skew 69.9 ps
R021,fpr_tile,333e7f4,release,22.6,0.0,7.6,0,0,2711,SIGNOFF PASS with --release
R021,fpr,333e7f4,release,0.0,0.0,13.1,0,0,5021,SIGNOFF PASS with --release; frozen 11 of 11
R022,fpr_tile,f83d8e5,signoff,23.7,0.0,8.8,0,0,2727,SIGNOFF PASS; 16 spare groups 0.967%; floorplan utilization 52.09%; drop 0.309%
R022,fpr,f83d8e5,signoff,0.0,0.0,13.9,0,0,5151,SIGNOFF PASS; full flow with 55 spare groups 1.759%; drop VDD 1.552% VSS 1.571%; flat setup +30.4 hold +8.9 skew 64.1 ps; combined 2.351%
R022,fpr,f83d8e5,whole-die drc,-,-,-,-,1,-,make top-drc-die FAIL: 1 M3.S.6 marker (19.7 nm corner to corner) at u_tile1's west edge in 837 windows; make signoff stopped; the other own checks passed by make -k
R023,fpr_tile,4318b43,release,23.7,0.0,8.8,0,0,2727,SIGNOFF PASS with --release
R023,fpr,4318b43,release,0.0,0.0,13.9,0,0,5151,SIGNOFF PASS with --release
R024,fpr,aa39abf,trial route,14.7,0.0,15.2,0,0,-,grown tile abstract; router 0 markers; whole-die deck over 33 of 99 tiles (the channels and R022's marker): 0 violations; not signed off
R025,fpr_tile,bdeab87,signoff,23.7,0.0,8.8,0,0,2727,SIGNOFF PASS; layout equal to R022's; 16 spare groups 0.967%; drop 0.309%
R025,fpr,bdeab87,signoff,0.0,0.0,14.0,0,0,4886,SIGNOFF PASS; grown tile abstract; 55 spare groups 1.855% reach 28.85 um; drop VDD 1.550% VSS 1.472%; flat setup +27.1 hold +8.9 skew 70.4 ps; combined 2.324%
R025,fpr,bdeab87,whole-die drc,-,-,-,-,0,-,make top-drc-die PASS: 0 violations in 837 windows (2069340 stock markers); every own check of make signoff passed
R026,fpr_tile,dedabb8,release,23.7,0.0,8.8,0,0,2727,SIGNOFF PASS with --release
R026,fpr,dedabb8,release,0.0,0.0,14.0,0,0,4886,SIGNOFF PASS with --release
R027,fpr,98468a6,metal-only eco (working build),0.0,0.0,14.0,0,0,4886,signoff 30 passed; levels and record failed (no tile run in the build; record of release 1.3); flat setup +26.6 ps beyond the latches; 25 spares used; 0 cells added/removed/moved/resized; 67 nets rerouted
R028,fpr_tile,c746f5a,signoff (clean checkout),23.7,0.0,8.8,0,0,2727,SIGNOFF PASS; layout equal to R025 (release 1.3)
R028,fpr,c746f5a,signoff (clean checkout),0.0,0.0,14.0,0,0,4886,SIGNOFF PASS; metal-only ECO: 25 spares used; 0 cells added/removed/moved/resized; 67 nets rerouted; flat setup +26.6 ps beyond the latches; whole-die DRC 0 violations; every own check passed
R029,fpr_tile,607080d,release,23.7,0.0,8.8,0,0,2727,SIGNOFF PASS with --release
R029,fpr,607080d,release,0.0,0.0,14.0,0,0,4886,SIGNOFF PASS with --release; frozen 11 of 11
