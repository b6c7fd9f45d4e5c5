run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells
001-channel-blockage,2026-12-19,place (legalized; timing repair stopped),-655.9,-69330,,,,,66928
002-timing-repair,2026-12-19,place (legalized; timing repair stopped),-122.3,-13839,,,,,66082
003-first-placement,2026-12-20,place + scan stitch,-66.4,-3441,-14.0,0,,8705.9,65523
004-cloned-placement,2026-12-20,place + clone + scan stitch,-32.1,-361,-12.7,,,,66535
005-memory-clock-gates,2026-12-20,cts (28000-cell test design with stub datapath),11.5,0,9.0,,,,
006-first-full-pass,2026-12-20,final (GDS and views; sign-off run),-1.5,-1.5,4.4,0,0,9434.6,70245
007-signoff-pass,2026-12-20,final (GDS and views; sign-off run SIGNOFF PASS),5.4,0,9.2,0,0,9320.3,69845
008-outline-1p6,2026-12-20,final (GDS and views; sign-off run SIGNOFF FAIL on slew),3.5,0,7.6,0,0,9335.4,70007
009-signoff-pass,2026-12-20,final (GDS and views; sign-off run SIGNOFF PASS; release run),3.5,0,7.5,0,0,9335.8,70008
010-breakdown,2026-12-21,analysis of run 009 files (no flow stage),,,,,,10117.2,
011-release-1p1,2026-12-21,final (GDS and views; sign-off run SIGNOFF PASS; release run),6.8,0,8.8,0,0,8606.3,62700
012-eco-trial,2026-12-21,ECO detailed routing not finished at the record; release 1.1 rebuilt and SIGNOFF PASS (29) with its run 011 figures,6.8,0,8.8,0,0,8606.3,62700
013-release-1p1p1,2026-12-22,final after the release 1.1.1 ECO (GDS and views; sign-off run SIGNOFF PASS 29; release 1.1 rebuilt with run 012 MD5 sums and SIGNOFF PASS 29),6.6,0,8.8,0,0,8606.5,62702
014-release-1p1p2,2026-12-22,final after the release 1.1.2 ECO (GDS and views; sign-off run SIGNOFF PASS 29; release 1.1 rebuilt with run 012 MD5 sums from the routed database on and SIGNOFF PASS 29),6.6,0,8.8,0,0,8607.2,62706
