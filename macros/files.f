macros/fakeregfile_64x64.sv
macros/fakeregfile_128x64.sv
macros/fakeram7_2048x39.sv
