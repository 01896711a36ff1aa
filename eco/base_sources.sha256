8226b12bd7832211b69ad5114038cce53faffd027d6942b5aa5ed458c6041467  rtl/csc_pkg.sv
91ee7578fa9e101a3bd97cdfde038e0ff454964c374bc995135f7346f0fec570  rtl/csc_clock_gate.sv
f733175bee0a4d118a26b3156cd86bc27c6883775ee96452df70ae09bddc0f95  rtl/csc_sync.sv
01fd9d724f0f6ff891a2d1c66d64d498cc55e8d65077dc95f11d342282bf92cf  rtl/csc_reset_sync.sv
99b539a639ab3130817a859a96d1fb6cd952a9371a9c70844fc5f52af14304e6  rtl/csc_cordic.sv
b996af7561da5c0cbd1fa14b877f9a2780c2b0419f0010a989dd4b0430abd55e  rtl/csc_coord.sv
1376991e009a556b3dd53388dfb988cc0e27f37dec7b0694c3de1165a11f8cfe  rtl/csc_sram.sv
8ceec84b0e00926872abc01b3ec46a75003561785a20dbb8e6547cb0661f66ce  rtl/csc_fetch.sv
2b38bf30fbcca7ac32a51ec98dd2897444047a6cf5a2bef37ba8465157912c73  rtl/csc_bilinear.sv
cb9a4dadc06df327df007028d67de18cdc58e069c63f78817c07f47ddec680fc  rtl/csc_velocity.sv
f3e25ec3b5d4978eae9fdaa548336e80d1a98b8697555da56e0daefbc510112e  rtl/csc_patch_writer.sv
bf037819567b5dc912de56b76aec2196599adaf3994a4ffe8665f0fbd6f03245  rtl/csc_buffer_ctrl.sv
c37c8232ce2f77dbc18f7edd4507b314e5e4f55a9d02b8b4aa019e0c71c5b793  rtl/csc_core_regs.sv
249cd786e61cb0d55a2d753aae822c9f0c87d273ae294c8f227c95e7a12e888c  rtl/csc_apb_regs.sv
2df122d2dd73f2ccca237229dff15be6f23669e09c36ed5f4cb87f7896d392e6  rtl/csc_mbist.sv
3be35d4ead719fd3d59451730aaacaf151de062ec4eb055c89d7c62bb1583dd8  rtl/sterna_csc.sv
7224ddfc4b47b30f08987387067ea1b373fb2e156be4691a040e9c914fa365f3  tb/sterna_csc_tb.sv
904480ba712540c0a95dc793edeee17a158041a528900dc7f05b01d3a2925a3c  model/csc_model.py
