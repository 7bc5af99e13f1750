run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice-synth-1,macsec_slice,synth,,,,,,6265.9,21621
slice-place-1,macsec_slice,place,-244.2,-51679,-13.8,0,,6494,21621
abc-target-600,macsec_slice,place,-244.8,-42193,,0,,6489,21621
abc-map-script,macsec_slice,place,-341.2,-58076,,0,,6805,27026
abc-balance,macsec_slice,place,-583.3,-61170,,0,,6570,22733
slice-place-2,macsec_slice,place,-263.0,-30681,-13.8,0,,,
repair-trial,macsec_slice,place,-118.6,-2738,,,,6549,
slice-place-3,macsec_slice,place,-308.5,-32651,-13.8,0,,,22798
slice-ci-1,macsec_slice,place,-231.1,-30350,-13.8,0,,6624,22798
slice-place-4,macsec_slice,place,-262.0,-30454,-13.8,0,,6510,21971
top-synth-1,macsec_top,synth,,,,,,3271.5,21056
top-place-1,macsec_top,place,0.0,0,2.9,0,,4232,28575
top-slice-views,macsec_top,place,-1184.7,-2646002,,,,4594,30478
top-place-2,macsec_top,place,-23.6,-1572,9.5,0,,4405,29845
top-place-3,macsec_top,place,0.0,0,9.5,0,,4395,29014
top-place-4,macsec_top,place,0.0,0,9.5,0,,4392,28909
slice-rtl-timing-1,macsec_slice,place,-307.8,-13976,-13.8,0,,,20888
slice-rtl-timing-2,macsec_slice,place,-20.2,-755,-13.8,0,,6511,21038
slice-place-5,macsec_slice,place,-13.0,-124,-13.8,0,,6298,19946
top-place-5,macsec_top,place,0.0,0,9.6,0,,4318,28224
slice-cts-1,macsec_slice,cts,3.3,0,8.9,,,7276,19946
slice-route-1,macsec_slice,route,0.1,0,10.0,0,215,,
netsim-bringup,both,netsim,,,,,,,
checks-bringup,both,checks,-606,,-129,,,,
slice-ir-1,macsec_slice,ir,,,,,,,
slice-route-2,macsec_slice,route,-43.4,-869,10.0,0,0,,
top-route-1,macsec_top,final,-338.7,-204340,-23.3,0,0,,
slice-eco-1,macsec_slice,eco,-43.4,-877,-44.2,,0,,
slice-signoff-1,macsec_slice,signoff,-43.4,-869,-44.2,0,0,4508,19940
top-signoff-1,macsec_top,signoff,-222.7,,-23.3,0,,5781,20450
checks-final,both,checks,-248.8,,-47.7,,,,
top-route-2,macsec_top,route,-683.1,-275527,-58.2,0,,123415,
netsim-vector-1,both,netsim,,,,,,,
top-crossings-1,macsec_top,signoff,,,,,,,
slice-route-3,macsec_slice,route,43.1,,,0,0,7278,27289
slice-signoff-2,macsec_slice,signoff,-99.8,-6461,-30.1,0,0,5162,
top-route-3,macsec_top,route,-695.5,-230205,-2.1,0,,,
slice-ir-2,macsec_slice,ir,,,,0,,,
slice-eco-4,macsec_slice,eco,-21.9,-21.9,10.9,0,0,,
slice-signoff-3,macsec_slice,signoff,-21.9,-21.9,10.9,0,0,5165,
slice-synth-2,macsec_slice,synth,,,,,,6157.4,20388
netsim-slice-2,macsec_slice,netsim,,,,,,,
bist-sequence-1,macsec_top,bench,,,,,,,
top-ir-2,macsec_top,ir,,,,,,,
top-xbar-1,macsec_top,synth,,,,,,3443.5,21529
slice-cts-2,macsec_slice,cts,1.5,0,7.5,,,7411,
handoff-1,macsec_top,handoff,-302.6,,-50.5,,,,
top-cts-5,macsec_top,cts,-255.9,-255.9,-50.0,,,122354,27664
mutant-survivors-1,both,mutants,,,,,,,
top-cts-4,macsec_top,cts,-221.9,-15741,-140.4,0,,,
top-cts-6,macsec_top,route,-329.9,-582.4,-195.8,0,,122507,
slice-route-4,macsec_slice,route,22.8,,,0,227,,
coverage-1,both,coverage,,,,,,,
top-cts-7,macsec_top,cts,0.0,0,-3.5,0,,,
slice-route-5,macsec_slice,route,40.5,,,0,1601,,
top-cts-8,macsec_top,route,0.0,0,-9.1,0,,,
slice-signoff-4,macsec_slice,signoff,18.1,0,2.5,0,0,4612.9,20382
slice-signoff-5,macsec_slice,signoff,18.1,0,2.5,0,0,4612.9,20382
top-route-4,macsec_top,route,0.0,0,2.1,0,0,,
top-eco-1,macsec_top,eco,0.0,0,2.1,,0,,
top-signoff-2,macsec_top,signoff,0.0,0,2.1,0,3600,5047.2,32657
top-signoff-3,macsec_top,signoff,0.0,0,2.1,0,3600,5047.2,32657
slice-gds-1,macsec_slice,gds,,,,,0,,
slice-signoff-6,macsec_slice,signoff,18.1,0,2.5,0,0,4612.9,20382
top-signoff-4,macsec_top,signoff,0.0,0,2.1,0,0,5047.2,32657
top-eco-ocv-1,macsec_top,eco,,,,,0,,
checks-pass4,both,checks,-21.4,-116.3,-10.7,,,,
release-1,macsec_slice,signoff,20.7,0,5.2,0,0,4612.8,20382
release-1,macsec_top,signoff,0.0,0,6.0,0,0,4996.9,31963
slice-ir-3,macsec_slice,signoff,20.1,0,4.3,0,0,4607.9,20382
top-eco-ocv-2,macsec_top,eco,,,,,0,,
top-cts-9,macsec_top,route_global,0.0,0,10.0,0,,,
release-2,macsec_slice,signoff,20.7,0,5.2,0,0,4612.8,20382
release-2,macsec_top,signoff,0.0,0,6.0,0,0,4996.9,31963
mutant-survivors-2,both,mutants,,,,,,,
slice-ir-4,macsec_slice,signoff,17.3,0,4.5,0,0,4623,20382
top-flat-4,macsec_top,signoff,0.0,0,,0,,,
relayout-1,macsec_slice,signoff,-2.2,-2.2,4.9,0,0,4663,20522
relayout-1,macsec_top,signoff,0.0,0,2.7,0,0,,21515
relayout-2,macsec_slice,signoff,14.4,0,4.9,0,0,4643,20540
relayout-2,macsec_top,signoff,0.0,0,-10.2,0,0,,21515
relayout-3,macsec_slice,signoff,24.3,0,5.2,0,0,4643,20540
relayout-3,macsec_top,signoff,-42.6,-237,4.5,0,0,,21515
relayout-4,macsec_slice,signoff,23.0,0,4.3,0,0,4644,20540
relayout-4,macsec_top,signoff,-57.5,-57,-5.5,0,0,,21515
mutant-survivors-3,both,mutants,,,,,,,
relayout-5,macsec_slice,signoff,20.9,0,5.3,0,0,4642,20540
