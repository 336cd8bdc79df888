68f77bc954a81243651dac8029950b50de74305ca7d634bca81bf727c6007bfd  maunder_gemv/6_final.gds
801b517b720e16ba650fa336ba4670b01676d9b67a073b93cd02f12e650bb38a  maunder_gemv/6_final.v
0bd1e233cf08261c12b57b7039877a60a037b47f012f96e6629f661df3916db6  maunder_gemv/6_final.spef
6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624  maunder_gemv/views/maunder_gemv.lef
a7a1cd1fa559536c04967fa9ce1f24b7a15ab8a966092c4892446be5a17be674  maunder_gemv/views/maunder_gemv_SS.lib
08459f52e864f0b79bd1b4f57b1d5405b9b6dac3f9975c17a709f72f0293ab1a  maunder_gemv/views/maunder_gemv_FF.lib
638ed1cd2f4c0d675bd1cf9654142ae5f7259951dae737d8da0b1af3bbf61132  maunder_gemv/views/maunder_gemv_func.sdc
8cbab3a9fa236b353f238a8d8d8e3c9fafd0af6177efc4f643aee3ddea791dd1  maunder_gemv/views/maunder_gemv_shift.sdc
10e6f4cb496c5d9464e2f74f6b1275e0709bfcd501ab706261d9876354afba42  resynth/1_synth.v
