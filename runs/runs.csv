run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-01-lanes4,6444a5586bf7,synthesis,0,,,,,31785.7,59541
synth-01-lanes2,8c59e8cdb679,synthesis,3,,,,,30690.6,51596
synth-02-lanes4,8d404743c5a2,synthesis,0,,,,,31785.9,59549
synth-02-lanes2,15405b4b0662,synthesis,2,,,,,30690.7,51550
place-01,e1f6a7d31304,placement,-79.07,-1070.31,,0.0998,,34057,74612
place-02,1ccbde081b2a,placement,21.51,0.00,,0.0986,,34211,77219
place-03,266ea624f9dd,placement,-45.97,-315.41,,0.0988,,34217,74963
place-04,ef2122ca8a22,placement,-255.47,-3073.35,,0.0995,,34228,75192
place-05,4dc5bd182a1d,placement,8.97,0.00,,0.0993,,34332,75202
place-06,,global-placement,,,,0.0982,,34259,75160
place-07,dfe65bd34104,placement,17.67,0.00,,0.0993,,34223,74883
route-01,,route,-252.70,-3502.24,-89.95,204,4,34529,81885
route-02,,route,-181.57,-2429.17,,136,0,,
route-03,,clock-tree,-225.10,-3004.55,-66.99,148,0,,
route-04,6a567dfcfe11,route,-182.84,-2384.09,-87.72,122,0,33791,73276
route-05,d8b6c45757a8,route,-212.83,-2944.77,-51.34,0,0,33833,73816
route-06,dcde3bdb61f8,route,-203.39,-2749.34,-44.55,1,0,33820,73735
route-07,c433c354c2ec,route,-216.99,-2918.10,-42.40,0,0,33849,74204
route-08,9ac407c8eca4,route,-193.75,-2609.34,-51.04,0,0,33817,73588
route-09,6e3d3e2b7c00,route,-216.19,-2914.17,-37.47,0,0,33901,74628
route-10,983c909df9e5,route,-277.38,-3846.53,-39.85,0,0,33752,73139
outline-01,48ed4b50b1cf,route,16.47,0.00,9.95,0,0,33739,73315
final-01,4a4e4e8a6d05,route,-3.33,-3.33,,0,0,33575,71838
final-02,35cc0eb8e6ef,route,18.83,0.00,2.74,0,0,33775,73592
place-08,35cc0eb8e6ef,placement,13.68,0.00,,,,,
final-03,-,route,11.83,0.00,,0,0,,
final-04,f187d351a068,route,16.35,0.00,,0,0,,
final-05,cd3d8567fdac,route,20.21,0.00,9.6,0,0,33709,63432
place-09,cd3d8567fdac,placement,14.31,0.00,,,,,
eco-02,07e94c697c49,eco,20.29,0.00,10.37,0,0,10995,63453
final-06,88f29ff8346f,route,19.80,0.00,,0,0,,
signoff-05,88f29ff8346f,signoff,20.65,0.00,8.55,0,0,10978,
final-07,fe75cdecd0f8,route,19.11,0.00,,0,0,,
signoff-06,7f7e1b319864,signoff,19.96,0.00,9.74,0,0,11069,
final-08,7ca0d3f6c66f,route,20.38,0.00,,0,0,33836,64761
signoff-07,0efa3345df54,signoff,21.28,0.00,8.87,0,0,11120,64761
eco-06,7ca0d3f6c66f,eco,20.78,0.00,9.72,0,0,11121,64772
synth-03-base,3aec61ae723a,synthesis,-66,,,,,30593.2,49719
synth-03-compact,71faeb11a313,synthesis,-55,,,,,30590.2,49734
synth-04-compact,c51955f127e5,synthesis,-86,,,,,30581.9,49504
compact-outline-01,888bbd486821,route,19.64,0.00,,0,0,,
compact-try1,888bbd486821,signoff,19.54,0.00,9.32,0,0,11286,66368
compact-final-02,1fb10cbedf94,route,18.00,0.00,,0,0,,
compact-final-03,92cff379168e,route,-54.60,-1274.91,,0,0,,
compact-place-04,92cff379168e,placement,-183.29,,,,,,
compact-try2,1fb10cbedf94,signoff,19.97,0.00,8.22,0,,11348,67050
bronzewing_compact-01,2316c8974f73,signoff,19.97,0.00,8.22,0,0,11348,67050
synth-05-fast,54a83a8f0005,synthesis,-56,,,,,30611.2,50241
synth-06-fast,f1efcb8efc69,synthesis,-75,,,,,30618.9,50206
synth-07-fast,4d934096b62d,synthesis,-63,,,,,30635.2,50444
fast-trial-01,2ba5eda8b24f,placement,8.00,,,,,,
fast-final-01,2ba5eda8b24f,route,7.01,0.00,,0,0,,
fast-try1,2ba5eda8b24f,signoff,7.60,0.00,9.60,0,,,
fast-x1,2ba5eda8b24f,route,7.01,0.00,,,,,
fast-x2,2ba5eda8b24f,route,-1.01,-1.85,,,,,
fast-x4,2ba5eda8b24f,route,-21.40,-92.61,,,,,
fast-final-02,none,route,6.54,0.00,,0,0,,
fast-final-03,e954886330cb,route,17.60,0.00,,0,0,,
fast-x5,e954886330cb,route,13.21,0.00,,0,0,,
fast-final-04,b32dfc34b30d,route,16.34,0.00,,0,0,,
bronzewing_fast-01,39bf8daa92dc,signoff,22.07,0.00,2.83,0,0,11414,68620
fast-final-05,5e0567dca582,route,16.77,0.00,,0,0,,
bronzewing_fast-02,952a458c4c7b,signoff,20.43,0.00,8.39,0,0,11351,67939
clip-eco-07,5a1807adf622,eco,30.00,0.00,10.50,0,0,11207,65473
bronzewing_clip_eco-03,a7ca58e9cbf5,signoff,34.10,0.00,9.66,0,0,11207,65473
bronzewing_clip_eco-04,8cc7cae1e6d9,signoff,34.10,0.00,9.66,0,0,11207,65473
synth-full-01,ad2f98c64251,synthesis,,,,,,31689.7,57506
full-place-guided,,place,20.7,,,,,,
full-place-free,,place,22.4,,,,,,
full-final-01,ad2f98c64251,route,31.24,0.00,,0,0,,
bronzewing_full-01,8f40ae387bf6,signoff,38.65,0.00,8.80,0,0,12506,75648
bronzewing_full-02,c81c625ae615,signoff,38.65,0.00,8.80,0,0,12506,75648
synth-m8-01,e820932e4da4,synthesis,,,,,,31766.4,58147
m8-place-01,aeb42195c811,place,25.1,,,0,,,
m8-final-01,aeb42195c811,route,24.44,0.00,,0,0,,
bronzewing_m8-01,d29033fefefe,signoff,38.98,0.00,9.77,0,0,12399,74684
bronzewing_m8-02,eed709d420f5,signoff,38.98,0.00,9.77,0,0,12399,74684
signoff-08,20f509119339,signoff,19.22,0.00,8.13,0,0,11156.7,64763
bronzewing_full-03,20f509119339,signoff,26.01,0.00,7.41,0,0,12539.7,76013
bronzewing_m8-04,20f509119339,signoff,38.13,0.00,8.55,0,0,12446.1,75356
bronzewing_eco-03,20f509119339,signoff,13.46,0.00,9.92,0,0,11158.0,64779
bronzewing_clip_eco-05,20f509119339,signoff,32.79,0.00,10.06,0,0,11241.1,65471
bronzewing_metal_eco-02,20f509119339,signoff,32.16,0.00,10.05,0,0,11241.1,65471
bronzewing_fast-03,20f509119339,signoff,14.12,0.00,9.51,0,0,11413.7,69016
bronzewing_compact-02,20f509119339,signoff,-39.02,-119.50,8.89,0,0,11257.4,66348
base-keep-01,none,signoff,-1.72,-1.72,,0,,,
base-keep-02,none,route,-33.04,,,,,,
compact-price-01,none,route,-15.80,,,,,,
compact-final-04,8674eb70d20d,route,41.08,0.00,,0,0,,
bronzewing_compact-03,8674eb70d20d,signoff,41.95,0.00,7.57,0,0,11261.0,67011
signoff-09,a2f45c10c6ce,signoff,19.22,0.00,8.13,0,0,11156.7,64763
bronzewing_full-04,a2f45c10c6ce,signoff,26.01,0.00,7.41,0,0,12539.7,76013
bronzewing_m8-05,a2f45c10c6ce,signoff,38.13,0.00,8.55,0,0,12446.1,75356
bronzewing_eco-04,a2f45c10c6ce,signoff,13.46,0.00,9.92,0,0,11158.0,64779
bronzewing_clip_eco-06,a2f45c10c6ce,signoff,32.79,0.00,10.06,0,0,11241.1,65471
bronzewing_metal_eco-03,a2f45c10c6ce,signoff,32.16,0.00,10.05,0,0,11241.1,65471
bronzewing_compact-04,a2f45c10c6ce,signoff,41.95,0.00,7.57,0,0,11261.0,67011
bronzewing_fast-04,a2f45c10c6ce,signoff,14.12,0.00,9.51,0,0,11413.7,69016
