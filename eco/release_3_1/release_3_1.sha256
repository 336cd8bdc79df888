ebf9bc27c4524c6c4cf637b20223d9de8e897ff7011818179bdd884629ab61c2  maunder_gemv/6_final.gds
dbbdb36e03440cd5a092b20b6d45f530d4f18516bbe189681262d0f050fa3000  maunder_gemv/6_final.v
f24e2fcc1c48bf84dabf79394bf772dc1ee15602c9996c2090aafd107434bf55  maunder_gemv/6_final.spef
6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624  maunder_gemv/views/maunder_gemv.lef
cf84bcfaabef5446b19c0a643acab69f37211047508221e9e22f2b362f2ce93f  maunder_gemv/views/maunder_gemv_SS.lib
ddfcd07561418080ceaadbc00eca1fd74078497addd4815247fadbce4bdd336e  maunder_gemv/views/maunder_gemv_FF.lib
732a5643fb2dabbbff514c8905477e60ca3e248bedaf26a4f76ea0d44d97d02c  maunder_gemv/views/maunder_gemv_func.sdc
fbc15872528833679673a4a7d21a4f2847df4857f4735ee82b7b09de2a780f95  maunder_gemv/views/maunder_gemv_shift.sdc
ca05318896971a74857ddfc00e9aae51643c97b528c5e0aeed5aaa63cafd56dd  resynth/1_synth.v
