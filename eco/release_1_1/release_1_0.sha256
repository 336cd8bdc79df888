10884eab8f00b7cff878f854d3ebbbdfb9d1ecc14cb6e234a321026132715566  6_final.gds
9a56faa6b680b4bb5cab287bdf5fafea8da733aa378e6eb3d44e3ac10f211467  6_final.v
032857e252642cbd8d6c17f474b9b90829f838a7a0fb74051fa348d450879c2e  6_final.spef
6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624  views/maunder_gemv.lef
4ed60939094c6783921a252935307f59acb2f545581c22e60f1ceeee55a6d31f  views/maunder_gemv_SS.lib
fd3361fd4aa8a2418fa37232bdec60120acddcc06604d2dddd53f8644f7af76e  views/maunder_gemv_FF.lib
572c6652b425148c4ebdd067b0ac91865fa9df70154280e6f2b2dcd3d647cf88  views/maunder_gemv_func.sdc
7aa1808f495594d7627a726158635ec97d1518eddcbb42bb8c58bd8c6ba526ad  views/maunder_gemv_shift.sdc
