run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,2026-12-25,d7f5a99-dirty,place,0.355,0.000,,39035,,1142256,Metal5 straps over the rows joined to the rails; vias walled off north-south routing
place-2a,2026-12-25,d7f5a99-dirty,place,-4.839,-349.768,,74613,,1151750,lane slices with front end elastic buffer and parser; rejected
place-2b,2026-12-25,d7f5a99-dirty,place,-2.387,-14.945,,22989,,1147673,lane slices with front end and elastic buffer; rejected
place-2c,2026-12-25,d7f5a99-dirty,place,-1.304,-17.137,,59230,,1149252,place-2b with soft keep-outs in the gaps of row S; rejected
place-2d,2026-12-25,d7f5a99-dirty,place,-8.700,-882.633,,56787,,1149909,place-2b with unnamed logic joined to the slices; rejected
place-3,2026-12-25,d7f5a99-dirty,place,0.355,0.000,,24,,1142256,reference placement; Metal5 over SRAMs only; no regions; SDC plus rx_sigdet input delay
place-4,2026-12-25,f5aff39,place,0.375,0.000,,165,,1124141,committed RTL SDC and flow at EB_DEPTH 12; coverage check accepts max-delay bounded synchronizer inputs
