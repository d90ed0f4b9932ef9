run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
hash_slice/01-synthesis,hash_slice,synth,,,,,,532264,6f9db42
hash_slice/02-outline,hash_slice,place,0.152,0.000,-0.548,,,,6f9db42
hash_slice/03-bank-strips,hash_slice,pdn,,,,,,,6f9db42
hash_slice/04-placement,hash_slice,place,-0.047,-0.363,-0.411,,,571830,6f9db42
fail_merger/01-synthesis,fail_merger,synth,,,,,,446843,00c038a
fail_merger/02-floorplan,fail_merger,pdn,,,,,,,00c038a
fail_merger/03-placement,fail_merger,place,0.041,0.000,-0.579,,,607265,00c038a
fail_merger/04-route-resources,fail_merger,groute,0.077,0.000,-0.643,85,,582709,00c038a
hash_slice/05-chains-and-spares,hash_slice,place,0.316,0.000,-0.399,,,584893,6d6f443
hash_slice/06-clock-tree,hash_slice,cts,0.102,0.000,0.051,,,629821,6d6f443
fail_merger/05-early-check,fail_merger,place,,,,,,,00c038a
hash_slice/07-routing,hash_slice,route,0.003,0.000,0.034,0,0,629821,6d6f443
hash_slice/08-final,hash_slice,final,-0.647,-8.458,-0.128,0,0,631242,6d6f443
hash_slice/signoff-1,hash_slice,signoff,-1.231,,-0.099,0,6,631242,6d6f443
hash_slice/09-clock-buffers,hash_slice,cts,0.091,0.000,0.052,,,609032,de218f2
hash_slice/10-post-route-repair,hash_slice,eco,-0.480,-5.656,0.048,0,0,612987,de218f2
fail_merger/06-placement-test-enables,fail_merger,place,-0.037,-0.276,-0.559,,,,bfb8ead
fail_merger/07-clock-tree,fail_merger,cts,-0.046,-0.046,0.001,,,,bfb8ead
fail_merger/08-global-route,fail_merger,groute,,,,89,,,bfb8ead
hash_slice/11-metal-density,hash_slice,final,-0.480,-5.656,0.042,0,107618,612987,de218f2
hash_slice/signoff-2,hash_slice,signoff,-0.480,,0.042,0,107618,612987,de218f2
hash_slice/signoff-3,hash_slice,signoff,0.049,0.000,0.043,0,85,613347,61f9066
fail_merger/09-strips-and-spine,fail_merger,groute,-0.625,-11.672,-0.146,0,,,3a03399
hash_slice/12-outline-and-ports,hash_slice,final,0.019,0.000,0.047,0,,613550,e9f9256
hash_slice/signoff-4,hash_slice,signoff,0.019,,0.048,0,2,613550,5f6e135
hash_slice/signoff-5,hash_slice,signoff,0.019,,0.048,0,1,613550,c179894
fail_merger/10-first-full-pass,fail_merger,final-nominal-rc,0.346,0.000,0.027,0,,,a4fc13a
fail_merger/signoff-1,fail_merger,signoff,0.202,,0.027,0,,709062,a4fc13a
fail_merger/11-repair-and-balance,fail_merger,final-nominal-rc,0.326,0.000,0.034,0,,710682,e69d771
fail_merger/signoff-2,fail_merger,signoff,0.177,,0.036,0,5,710682,e69d771
hash_slice/signoff-6,hash_slice,signoff,0.019,,0.048,0,1,613550,6871be7
fail_merger/12-repair-and-fill,fail_merger,final-nominal-rc,0.330,0.000,0.035,0,,710858,6871be7
fail_merger/signoff-3,fail_merger,signoff,0.182,,0.033,0,1,710858,6871be7
hash_slice/signoff-7,hash_slice,signoff,0.019,,0.048,0,0,613550,2c3177d
fail_merger/13-spare-sites-and-taps,fail_merger,final-nominal-rc,0.304,0.000,0.023,0,,710907,91b818f
fail_merger/signoff-4,fail_merger,signoff,0.178,,0.014,0,,710907,91b818f
make-signoff-1/hash_slice,hash_slice,signoff,0.019,,0.048,0,0,613550,14991c9
make-signoff-1/fail_merger,fail_merger,signoff,0.178,,0.014,0,0,710907,14991c9
fail_merger/release-1,fail_merger,signoff,0.178,,0.014,0,0,710907,14991c9
hash_slice/release-1,hash_slice,signoff,0.019,,0.048,0,0,613550,2c3177d
fail_merger/14-change1,fail_merger,change,0.180,0.000,0.002,0,0,710907,62d4c6e
make-signoff-2/hash_slice,hash_slice,signoff,0.019,,0.048,0,0,613550,5978ba7
make-signoff-2/fail_merger,fail_merger,signoff,0.180,,0.014,0,0,710907,5978ba7
fail_merger/15-final-corner-parasitics,fail_merger,final,0.179,0.000,0.002,0,,710907,50918f3
fail_merger/15-final-corner-parasitics-1.1,fail_merger,final,0.180,0.000,0.002,0,,710907,50918f3
fail_merger/signoff-6,fail_merger,signoff,0.180,,0.014,0,0,710907,50918f3
