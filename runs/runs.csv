run,commit,lanes,stage,wns_core_clk_ns,wns_obs_clk_ns,tns_ns,hold_ns,overflow,drc,area_um2,record,def_sha256,gds_sha256,netlist_sha256
r00-bringup,uncommitted,stand-in,placement,1.051,6.746,0.000,,,,,flow_bringup.rst,,,
r01-lanes,uncommitted,3 4 5,synthesis,-0.15,,,,,,1851688,lanes.rst,,,
r02-place,uncommitted,4,placement,1.041,6.532,0.000,0.303,0.098,,2052932,place_lanes4.rst,,,
r03-place-stale,uncommitted,4,placement,1.660,6.102,0.000,0.311,0.100,,2046558,place_lanes4.rst,,,
r04-grt,uncommitted,3,global route,-0.760,6.919,-0.760,0.349,390,,1963061,grt_lanes3.rst,,,
r05-grt,uncommitted,3,global route,-0.204,6.509,-0.204,0.277,170,,1967159,grt_lanes3.rst,,,
r06-grt,uncommitted,3,global route,-0.538,7.228,-0.538,0.382,134,,1968620,grt_lanes3.rst,,,
r07-route,uncommitted,3,signoff,-1.012,7.014,-1.012,0.135,66,0,1983412,route_lanes3.rst,,,
r08-route,uncommitted,3,routed,0.309,6.862,0.000,0.148,56,0,1976254,route_lanes3.rst,,,
r09-grt,uncommitted,3,clock tree,-6.573,,,0.154,,,,route_lanes3.rst,,,
r10-route,uncommitted,3,routed,-0.561,6.904,-0.561,0.137,120,0,1982919,route_lanes3.rst,,,
r11-route,uncommitted,3,routed,0.310,6.705,0.000,0.136,170,0,1981568,route_lanes3.rst,,,
r12-route,uncommitted,3,routed,0.513,6.768,0.000,0.151,195,0,1985763,route_lanes3.rst,,,
r13-signoff,uncommitted,3,signoff stopped,,,,,195,0,1985763,route_lanes3.rst,,,
r15-signoff,uncommitted,3,signoff,0.521,6.769,0.000,0.147,195,0,1989404,route_lanes3.rst,,,
r16-signoff,72bc80e,3,signoff,0.475,6.906,0.000,0.138,61,0,1986925,closure_r16_r20.rst,,,
r17-routed,uncommitted,3,routed,0.251,7.062,0.000,,73,0,2009004,closure_r16_r20.rst,,,
r18-routed,uncommitted,3,routed,0.378,7.137,0.000,,87,0,2007563,closure_r16_r20.rst,,,
r19-routed,uncommitted,3,routed,0.266,7.267,0.000,,34,0,2014223,closure_r16_r20.rst,,,
r20-release,a1a88bc,3,signoff,0.264,7.267,0.000,0.118,34,0,2014223,closure_r16_r20.rst,,,
r21-A,uncommitted,3,global route,0.496,,0.000,,63,,,closure_r21_r22.rst,,,
r21-B,uncommitted,3,global route,0.462,,0.000,,61,,,closure_r21_r22.rst,,,
r21-C,uncommitted,3,global route,0.062,,0.000,,26,,,closure_r21_r22.rst,,,
r21-D1,uncommitted,3,global route,0.070,,0.000,,20,,,closure_r21_r22.rst,,,
r21-D2,uncommitted,3,global route,0.360,,0.000,,1,,,closure_r21_r22.rst,,,
r21-F1,uncommitted,3,routed,0.275,7.331,0.000,0.134,0,0,,closure_r21_r22.rst,,,
r21-F2,uncommitted,3,routed,0.430,7.285,0.000,0.160,0,0,,closure_r21_r22.rst,,,
r21-signoff,6bedb26,3,signoff,0.430,7.285,0.000,0.160,0,0,2020184,closure_r21_r22.rst,,,
r22-release,fb231e1,3,signoff,0.430,7.285,0.000,0.160,0,0,2020184,closure_r21_r22.rst,,,
r23-S1,uncommitted,3,signoff,0.430,,0.000,0.032,0,0,2034453,closure_r23.rst,,,
r23-S2,uncommitted,3,routed,-1.319,,,0.098,0,,,closure_r23.rst,,,
r23-S3,uncommitted,3,routed,-1.161,,,0.100,0,,,closure_r23.rst,,,
r23-S4,uncommitted,3,routed,0.432,,,0.034,0,,,closure_r23.rst,,,
r23-release,46b8ad0,3,signoff,0.432,7.288,0.000,0.034,0,0,2034461,closure_r23.rst,ca2a940403154e5e8407cbd1b4b0c8716e3886c9585333fa54832287eea4dc56,4f79fb14262d8adb346d8b27e8232d6f797d16ad89b32d2b170d74bd29badae6,e854d1fc26179ac551d79c2fcb2e24cfb7cc8a4a8446fde24b3d3dbfccb01420
r24-T1,uncommitted,3,routed,,,,,,,,eco_settings_changed_r24.rst,,,
r24-T2,uncommitted,3,routed,,,,,,,,eco_settings_changed_r24.rst,,,
r24-T3,uncommitted,3,routed,,,,,,,,eco_settings_changed_r24.rst,,,
r24-release,72d270c,3,signoff,0.432,7.288,0.000,0.034,0,0,2034461,eco_settings_changed_r24.rst,ca2a940403154e5e8407cbd1b4b0c8716e3886c9585333fa54832287eea4dc56,4f79fb14262d8adb346d8b27e8232d6f797d16ad89b32d2b170d74bd29badae6,e854d1fc26179ac551d79c2fcb2e24cfb7cc8a4a8446fde24b3d3dbfccb01420
r24-settings_changed,72d270c,3,signoff,0.432,,0.000,0.034,,0,2034461,eco_settings_changed_r24.rst,ef6120692ecab2529b72511f9083ca629def27aaf225646e8ea1ffed48ebc27e,5ef23dcc9056fe2476e428766fdcc429bf96bc20838c24c3f14cad79a29e227d,6424bba17213b04b15d6b3f4d051f69a990f2638c2d300749e65ed9245e7c7eb
r25-T1,uncommitted,3,routed,,,,,,,,closure_r25.rst,,,
r25-T2,uncommitted,3,routed,0.193,,,0.176,,,,closure_r25.rst,,,
r25-C1,uncommitted,3,routed,0.433,,,0.146,,,,closure_r25.rst,,,
r25-C2,uncommitted,3,routed,0.686,,,0.121,,,,closure_r25.rst,,,
r25-C3,uncommitted,3,routed,0.581,,,0.149,,,,closure_r25.rst,,,
r25-T3,uncommitted,3,routed,,,,,,,,closure_r25.rst,,,
r25-T4,uncommitted,3,routed,0.481,,,0.177,,,,closure_r25.rst,e7769ef5656fd79ba9ae80131528407bc4bc3a89246fee9c625373d5b7bc53a5,8880efe638d860d17618a05dadd6f2a20412613ce2c2289ec3cbeceb573211e6,b4ae4e1cd1114cca5a9455a48b9588e4f22f4c9c02fe99c094e05038fe562cba
r25-P40,uncommitted,3,routed,,,,,,,,closure_r25.rst,,,
r25-P44,uncommitted,3,routed,,,,,,,,closure_r25.rst,,,
r25-release,37c0f7b,3,signoff,0.481,7.169,0.000,0.177,0,0,,closure_r25.rst,e7769ef5656fd79ba9ae80131528407bc4bc3a89246fee9c625373d5b7bc53a5,8880efe638d860d17618a05dadd6f2a20412613ce2c2289ec3cbeceb573211e6,b4ae4e1cd1114cca5a9455a48b9588e4f22f4c9c02fe99c094e05038fe562cba
r26-release,bf1f4bc,3,signoff,0.481,7.169,0.000,0.177,0,0,,closure_r25.rst,e7769ef5656fd79ba9ae80131528407bc4bc3a89246fee9c625373d5b7bc53a5,8880efe638d860d17618a05dadd6f2a20412613ce2c2289ec3cbeceb573211e6,b4ae4e1cd1114cca5a9455a48b9588e4f22f4c9c02fe99c094e05038fe562cba
r27-candidate,27783e3,3,signoff,0.485,,0.000,0.179,0,,,closure_r27.rst,97dfa76fbad67dae35c77ccfed72728c41e579c74380932a1ed67325884601d1,16830eaa485db64aae55a49911c4f518db6fb8fea97a64c05a9fcfb51169a095,30f9162ca604f279317fcfdb4f7fbdf40fdeabedd4f1145c1388780bf47aeace
r27-P40,uncommitted,3,routed,0.518,,,0.178,,,,closure_r27.rst,,,
r27-P44,uncommitted,3,routed,0.198,,,0.180,,,,closure_r27.rst,,,
r28-candidate,79869d7,3,signoff,0.514,7.203,0.000,0.176,0,0,,closure_r31.rst,4710d39e04cda7b9e8e615f3aa2b5722a601d25e5d0953e473667e3e3365a42f,8d70dcedac605e932233d0c81a496dade4083c10b607aa83b70a8465e2bc665a,919102533ba90b1bc20aa368a6f3c3ee27a27d5819aea521c7b2fd844a5a7d2b
r29-candidate,9ef90ef,3,signoff,0.644,6.613,0.000,0.171,0,0,,closure_r31.rst,a56e4369579e42fbf8d9357300641b32e6e93981ec51830bc5fc04f663c27c6b,f0f1adb6311e0cee9d10ca278a26b948179f6c376e81e77362b53bd740431258,f2faed1dafe0b00e14bd3212555c7851466ce6c8c1f7145d685aa416d8d3d1b4
r31-P40,uncommitted,3,routed,0.396,,,0.168,,,,closure_r31.rst,,,
r31-P44,uncommitted,3,routed,0.601,,,0.177,,,,closure_r31.rst,,,
r31-release,d26e9dc,3,signoff,0.657,6.745,0.000,0.171,0,0,,closure_r31.rst,6ff7103498a1d9a5926468dcac524b2f7030dd8d4309216e77b45ee1d519e2a5,77486aefce8bf77dccf73db1d0b68af5217edca0d7b66b72e9ed840cdefacdf2,af027c12dfa3b3049b085bd34595d692d3da5265d9869a772d40e4b256861a45
r32-release,2cd2bb3,3,signoff,0.657,6.745,0.000,0.171,0,0,,closure_r31.rst,6ff7103498a1d9a5926468dcac524b2f7030dd8d4309216e77b45ee1d519e2a5,77486aefce8bf77dccf73db1d0b68af5217edca0d7b66b72e9ed840cdefacdf2,af027c12dfa3b3049b085bd34595d692d3da5265d9869a772d40e4b256861a45
S9-1,uncommitted,3,global route (stopped),0.218,,,0.005,,,,closure_r36.rst,,,
S9-2,uncommitted,3,routed,0.151,,,0.139,,,,closure_r36.rst,,,
S9-3,uncommitted,3,clock tree,,,,,,,,closure_r36.rst,,,
S9-4,uncommitted,3,routed,0.129,,,0.127,,,,closure_r36.rst,,,
S9-5,uncommitted,3,routed,0.143,,,0.123,,,,closure_r36.rst,,,
S9-5-P40,uncommitted,3,routed,0.234,,,0.010,,,,closure_r36.rst,,,
S9-5-P44,uncommitted,3,routed,0.118,,,0.091,,,,closure_r36.rst,,,
S9-6,uncommitted,3,routed,0.138,,,0.124,,,,closure_r36.rst,,,
r33-candidate,a2dc41f,3,signoff,0.143,,0.000,0.123,0,0,,closure_r36.rst,4b769ae3160d20a944652e32a0f2612792cae6b5d32075c8e0a5374b50026909,ca257e376eecb7a0f80d84cef2b2675fa4c04d9576de924a415c5f9cc21a8722,59175917a27e5d2429ac7813f9b021b37cb45f2c5abf9dbad0362dc2fbab8a8f
r34-candidate,ef5b36d,3,signoff,0.138,7.097,0.000,0.124,0,0,,closure_r36.rst,03c72e45cdcfb3771e84f795b8ea08cf69bfcc49b814bf0f7b6aaaa74fc9ef0e,66f44924fa80c1315663058f3ca9917de4c83f34e445e5d43e48789e8e96d055,11f95604bfbbd5d07df1176dbd0bab6138d94f8867e74b534ba8182395f49f47
r36-release,aa4f040,3,signoff,0.138,7.097,0.000,0.124,0,0,,closure_r36.rst,03c72e45cdcfb3771e84f795b8ea08cf69bfcc49b814bf0f7b6aaaa74fc9ef0e,66f44924fa80c1315663058f3ca9917de4c83f34e445e5d43e48789e8e96d055,11f95604bfbbd5d07df1176dbd0bab6138d94f8867e74b534ba8182395f49f47
r37-release,1382ee1,3,signoff,0.138,7.097,0.000,0.124,0,0,,closure_r36.rst,03c72e45cdcfb3771e84f795b8ea08cf69bfcc49b814bf0f7b6aaaa74fc9ef0e,66f44924fa80c1315663058f3ca9917de4c83f34e445e5d43e48789e8e96d055,11f95604bfbbd5d07df1176dbd0bab6138d94f8867e74b534ba8182395f49f47
S10-B3,uncommitted,3,routed,0.138,,,0.105,,,,closure_r38.rst,,,
S10-B-P40,uncommitted,3,routed,,,,,,,,closure_r38.rst,,,
S10-B-P44,uncommitted,3,routed,,,,,,,,closure_r38.rst,,,
S10-D1,uncommitted,4,routed,0.160,,,0.100,,,715173,derivative_r38.rst,,,
S10-D3,uncommitted,4,routed,0.206,,,0.119,,,714888,derivative_r38.rst,,,
S10-D4,uncommitted,4,clock_tree,,,,,,,,derivative_r38.rst,,,
S10-D5,uncommitted,4,routed,0.199,,,0.124,,,714936,derivative_r38.rst,,,
S10-D6,uncommitted,4,routed,0.252,,,0.097,,,715352,derivative_r38.rst,,,
S10-D7,uncommitted,4,routed,0.048,,,0.151,,,713583,derivative_r38.rst,,,
S10-D8,uncommitted,4,clock_tree,,,,,,,,derivative_r38.rst,,,
S10-D9,uncommitted,4,global_route,,,,,,,,derivative_r38.rst,,,
r38-sulafat_trk,738fcc8,3,signoff,0.138,7.096,0.000,0.105,0,0,624906,closure_r38.rst,0b3482ccd5bd3a141bb6cbbcbfc656edf6647cd5c174f1450d5b8fd59d9491cd,77aa7717b51c9ebafd597cd2c6a282c6b9e4dc48b601af9dfe294e596b8762f4,5820101c3592a2fff73ad377a19343fd31141796f3bb429498c53233ee32957e
r38-sulafat_trk4,738fcc8,4,signoff,0.199,7.236,0.000,0.124,0,0,715051,derivative_r38.rst,77589269f50010b80b6e712fdb422ee2943536be08bd35b5a5fec396d359b7dc,1caeebf5ec1043e29455891cc41442d494b0c8342afe38229e61649649769718,e4fb5d816db84e1ca35f2d02b62c5d124c678e8489a93216db4a16b3d90a41cb
r39-sulafat_trk,a4ffe7f,3,signoff,0.138,7.096,0.000,0.105,0,0,624906,closure_r38.rst,0b3482ccd5bd3a141bb6cbbcbfc656edf6647cd5c174f1450d5b8fd59d9491cd,77aa7717b51c9ebafd597cd2c6a282c6b9e4dc48b601af9dfe294e596b8762f4,5820101c3592a2fff73ad377a19343fd31141796f3bb429498c53233ee32957e
r39-sulafat_trk4,a4ffe7f,4,signoff,0.199,7.236,0.000,0.124,0,0,715051,derivative_r38.rst,77589269f50010b80b6e712fdb422ee2943536be08bd35b5a5fec396d359b7dc,1caeebf5ec1043e29455891cc41442d494b0c8342afe38229e61649649769718,e4fb5d816db84e1ca35f2d02b62c5d124c678e8489a93216db4a16b3d90a41cb
S11-1,9facb7e,3,signoff,0.101,,,0.128,,,630890,closure_r40.rst,,,
S11-1,9facb7e,4,global_route,,,,-0.001,,,,closure_r40.rst,,,
S11-2,839e9a4,3,signoff,0.062,,,0.100,,,635450,closure_r40.rst,,,
S11-2,839e9a4,4,clock_tree,,,,-0.164,,,,closure_r40.rst,,,
S11-3,uncommitted,4,global_route,,,,-0.017,,,,closure_r40.rst,,,
S11-4,uncommitted,4,placement,,,,,,,,closure_r40.rst,,,
S11-5,7d91c6e,3,signoff,0.171,,,0.120,,,636170,closure_r40.rst,,,
S11-5,7d91c6e,4,signoff,0.125,,,0.075,,,716420,closure_r40.rst,,,
S11-6,uncommitted,3,signoff,0.234,,,0.101,,,631846,closure_r40.rst,,,
S11-6,uncommitted,4,signoff,0.131,,,0.127,,,719621,closure_r40.rst,,,
S11-7,b502e34,3,clock_tree,,,,,,,,closure_r40.rst,,,
S11-7,b502e34,4,signoff,0.134,,,0.116,,,717591,closure_r40.rst,,,
r40-sulafat_trk,b302baa,3,signoff,0.238,,0.000,0.092,0,0,631820,closure_r40.rst,c0af3ec6956dbafa06a5c63ca326332d81077db5442ef57cbbab733f5e9a074a,9f1754d695392d7abfa55d19f42e382a9612943a34a322058eded5a71c497351,81cb06f46758f7456e06b81b1082caead5336eac25b01784caaeb852cc1792af
r40-sulafat_trk4,b302baa,4,signoff,0.134,,0.000,0.121,0,0,717573,closure_r40.rst,c88a20ef2efeaa8fc514e29a97a34f17c647c0c8be689091e85aab622529fc2c,14133d86c1a95ad0336631c1a6a1191c903be82b438288eb607383b65d4cddd3,5524e3126758cdeb432bcfaee8099bc10f9f68231fa8adc6739b00d10882951d
r41-sulafat_trk,e88ba11,3,signoff,0.238,,0.000,0.092,0,0,631820,closure_r40.rst,c0af3ec6956dbafa06a5c63ca326332d81077db5442ef57cbbab733f5e9a074a,9f1754d695392d7abfa55d19f42e382a9612943a34a322058eded5a71c497351,81cb06f46758f7456e06b81b1082caead5336eac25b01784caaeb852cc1792af
r41-sulafat_trk4,e88ba11,4,signoff,0.134,,0.000,0.121,0,0,717573,closure_r40.rst,c88a20ef2efeaa8fc514e29a97a34f17c647c0c8be689091e85aab622529fc2c,14133d86c1a95ad0336631c1a6a1191c903be82b438288eb607383b65d4cddd3,5524e3126758cdeb432bcfaee8099bc10f9f68231fa8adc6739b00d10882951d
r44-sulafat_trk,a895e02,3,signoff,0.148,,0.000,0.128,0,0,593379,closure_r42.rst,7e1ebfcb0f9657d6d9a356b9963913632540fba6111cedfb084e38faf5afb562,2f3b0c80355c303149d399adb1885fefac0878643e196d43a13d7fc89557f1f7,039d1de9fabe2698e3e42ddee0d896e2da48de0793ab606429c8fb1e5c69b799
r44-sulafat_trk4,a895e02,4,signoff,0.134,,0.000,0.121,0,0,717573,closure_r42.rst,c88a20ef2efeaa8fc514e29a97a34f17c647c0c8be689091e85aab622529fc2c,14133d86c1a95ad0336631c1a6a1191c903be82b438288eb607383b65d4cddd3,5524e3126758cdeb432bcfaee8099bc10f9f68231fa8adc6739b00d10882951d
r46-sulafat_trk,00dfb5d,3,signoff,0.151,,0.000,0.124,0,0,606086,closure_r42.rst,3f3a348b3346d15a0fd09fc41afa95f444c86b578da76611c2bb5d498f93531f,f8c8b4d86ed2465b31ec64608b9cd5530f971415b97c14a5356c7f91c4d0eacf,26bff3653bcdf840b60683ba5d8a0a97853b934733adea47e61d9d13fbaeadf4
r46-sulafat_trk4,00dfb5d,4,signoff,0.134,,0.000,0.121,0,0,717573,closure_r42.rst,c88a20ef2efeaa8fc514e29a97a34f17c647c0c8be689091e85aab622529fc2c,14133d86c1a95ad0336631c1a6a1191c903be82b438288eb607383b65d4cddd3,5524e3126758cdeb432bcfaee8099bc10f9f68231fa8adc6739b00d10882951d
