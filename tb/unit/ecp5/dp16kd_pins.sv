// DP16KD with vector pins, for the testbenches
module dp16kd_pins #(
  parameter integer WIDTH_A       = 18,
  parameter integer WIDTH_B       = 18,
  parameter REGMODE_A             = "NOREG",
  parameter REGMODE_B             = "NOREG",
  parameter RESETMODE             = "SYNC",
  parameter ASYNC_RESET_RELEASE   = "SYNC",
  parameter CSDECODE_A            = "0b000",
  parameter CSDECODE_B            = "0b000",
  parameter WRITEMODE_A           = "NORMAL",
  parameter WRITEMODE_B           = "NORMAL",
  parameter [319:0] INITVAL_00    = 320'h0
) (
  input         clka, cea, ocea, wea, rsta,
  input  [2:0]  csa,
  input  [13:0] ada,
  input  [17:0] dia,
  output [17:0] doa,
  input         clkb, ceb, oceb, web, rstb,
  input  [2:0]  csb,
  input  [13:0] adb,
  input  [17:0] dib,
  output [17:0] dob
);

  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;
  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  wire CEA = cea, OCEA = ocea, CLKA = clka, WEA = wea, RSTA = rsta;
  wire CEB = ceb, OCEB = oceb, CLKB = clkb, WEB = web, RSTB = rstb;
  wire CSA2 = csa[2], CSA1 = csa[1], CSA0 = csa[0];
  wire CSB2 = csb[2], CSB1 = csb[1], CSB0 = csb[0];

  assign {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0} = dia;
  assign {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0} = dib;
  assign {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0} = ada;
  assign {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0} = adb;
  assign doa = {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0};
  assign dob = {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0};

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
    .RESETMODE(RESETMODE), .ASYNC_RESET_RELEASE(ASYNC_RESET_RELEASE),
    .CSDECODE_A(CSDECODE_A), .CSDECODE_B(CSDECODE_B), .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B),
    .INITVAL_00(INITVAL_00)
  ) ram (.*);

endmodule
