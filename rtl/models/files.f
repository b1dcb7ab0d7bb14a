rtl/models/fakeram_256x64.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_256x256.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
