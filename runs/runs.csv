run,stage,rtl,lanes,cells,die_um,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-23-place-first,detailed placement,placeholder top,2,1026,6775.20 x 1372.14,0.000,0.000,-0.701,,,4875167
2026-12-23-place-first,detailed placement,first full top,2,82860,7481.28 x 1512.00,0.000,0.000,-0.542,0.099,,5979995
2026-12-23-place-first,detailed placement with scan,full top,2,83938,7486.56 x 1515.78,0.000,0.000,-0.345,0.098,,6187069
2026-12-24-place-one-lane,detailed placement,full top,1,62553,7326.72 x 1481.76,0.583,0.000,-0.324,not recorded,,5683406
2026-12-24-cts-grt-trial,global route (trial),full top,1,62553,7326.72 x 1481.76,0.251,0.000,-3.708,2184,,
2026-12-24-cts-first,clock tree (experiment),full top,1,63605,7326.72 x 1481.76,0.655,0.000,-1.639,,,
2026-12-24-first-full-pass,sign-off (first full run),full top,1,73545,7326.72 x 1481.76,0.399,0.000,0.045,37,0,5911812
2026-12-24-make-signoff,sign-off (make signoff),full top,1,72875,7326.72 x 1481.76,0.506,0.000,0.015,,0,
2026-12-24-release,sign-off (make signoff),full top,1,,7326.72 x 1481.76,0.337,0.000,0.051,25,0,
2026-12-24-release-bars,sign-off (--release),full top,1,,7326.72 x 1481.76,0.337,0.000,0.051,,0,
2026-12-25-after-release,extra DRC rules (make drc-extra),full top,1,,7326.72 x 1481.76,,,,,0,
2026-12-25-strap-eco,sign-off (make signoff) of the strap ECO,full top,1,,7326.72 x 1481.76,0.539,0.000,0.042,,0,
2026-12-25-release-1.1,sign-off (make signoff) of release 1.1 (strap ECO with lead repair),full top,1,,7326.72 x 1481.76,0.400,0.000,0.044,,0,
2026-12-26-release-1.2 try 2,final layout (straps centred; SRAM leads missed),full top,1,,7326.72 x 1481.76,,,,377,,
2026-12-26-release-1.2 try 4,final layout (buffers below the leaves sized),full top,1,,7326.72 x 1481.76,0.420,0.000,0.067,377,,
2026-12-26-release-1.2 first run,sign-off (make signoff of ca58f4b; electrical failed),full top,1,,7326.72 x 1481.76,0.420,0.000,0.067,377,0,
2026-12-26-release-1.2,sign-off (make signoff of release 1.2),full top,1,,7326.72 x 1481.76,0.420,0.000,0.067,377,0,
2026-12-26-release-1.2 drc-extra,extra DRC rules (make drc-extra) of release 1.2,full top,1,,7326.72 x 1481.76,,,,,0,
