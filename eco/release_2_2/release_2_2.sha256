6407e27ffb408cb7f6c4e8e0165e1021d2aae6f65fc7b79c19b96830171d0bd0  maunder_gemv/6_final.gds
69d9b5fd701b7c9ac1ecc9578457751cfae0e1344245b45ada993572bc650641  maunder_gemv/6_final.v
14cf55e3abc8794ae2eec6b3fd5d133e26e473f9f04fd2d90b43db63a6ac161d  maunder_gemv/6_final.spef
6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624  maunder_gemv/views/maunder_gemv.lef
33a20f12e120e691043ac6d1b1b560708d68654a4832480c2c1e7f827ba4be98  maunder_gemv/views/maunder_gemv_SS.lib
569a60fc1b80e506c8a6087cacc0c26beba78ffc629d0127199aead318a04756  maunder_gemv/views/maunder_gemv_FF.lib
7a16c6360fc134279f86fe29cd12781a0c8a274c20e0d84b9277290b6f0667f6  maunder_gemv/views/maunder_gemv_func.sdc
06c8426a424cf4b898a6e801b65a79f84033c3a7b9ea1fc2ead198dcbfd1f44a  maunder_gemv/views/maunder_gemv_shift.sdc
14bd63b15b3b455b1cfdc04b6ec9d7a947c471260df7526ade8ebf1aa8f76518  resynth/1_synth.v
