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
