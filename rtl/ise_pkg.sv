// Shared sizes, record formats and the log table of the interference statistics slice.
package ise_pkg;

  // SIZES
  parameter int LANES = 3;
  parameter int CARRIERS = 3;
  parameter int PRBS = 273;
  parameter int RECORDS = CARRIERS * PRBS;

  // RECORD FORMATS
  typedef struct packed {
    logic [7:0] persistence;
    logic [15:0] slow_residual;                  // code with 6 fraction bits
    logic [15:0] slow_power;                     // code with 6 fraction bits
    logic [11:0] fast_residual;                  // code with 2 fraction bits
    logic [11:0] fast_power;                     // code with 2 fraction bits
  } avg_record_t;

  typedef logic [15:0][7:0] hist_record_t;

  // LOG TABLE
  // L[m] = round(64 * 80 * log10(2) * log2(1 + m/64)) for the six bits below the leading one.
  function automatic logic [10:0] log_fraction(input logic [5:0] mantissa);
    case (mantissa)
      6'd0: log_fraction = 11'd0;
      6'd1: log_fraction = 11'd34;
      6'd2: log_fraction = 11'd68;
      6'd3: log_fraction = 11'd102;
      6'd4: log_fraction = 11'd135;
      6'd5: log_fraction = 11'd167;
      6'd6: log_fraction = 11'd199;
      6'd7: log_fraction = 11'd231;
      6'd8: log_fraction = 11'd262;
      6'd9: log_fraction = 11'd293;
      6'd10: log_fraction = 11'd323;
      6'd11: log_fraction = 11'd353;
      6'd12: log_fraction = 11'd382;
      6'd13: log_fraction = 11'd411;
      6'd14: log_fraction = 11'd440;
      6'd15: log_fraction = 11'd468;
      6'd16: log_fraction = 11'd496;
      6'd17: log_fraction = 11'd524;
      6'd18: log_fraction = 11'd551;
      6'd19: log_fraction = 11'd578;
      6'd20: log_fraction = 11'd605;
      6'd21: log_fraction = 11'd631;
      6'd22: log_fraction = 11'd657;
      6'd23: log_fraction = 11'd683;
      6'd24: log_fraction = 11'd708;
      6'd25: log_fraction = 11'd733;
      6'd26: log_fraction = 11'd758;
      6'd27: log_fraction = 11'd783;
      6'd28: log_fraction = 11'd807;
      6'd29: log_fraction = 11'd831;
      6'd30: log_fraction = 11'd855;
      6'd31: log_fraction = 11'd878;
      6'd32: log_fraction = 11'd902;
      6'd33: log_fraction = 11'd925;
      6'd34: log_fraction = 11'd947;
      6'd35: log_fraction = 11'd970;
      6'd36: log_fraction = 11'd992;
      6'd37: log_fraction = 11'd1014;
      6'd38: log_fraction = 11'd1036;
      6'd39: log_fraction = 11'd1058;
      6'd40: log_fraction = 11'd1080;
      6'd41: log_fraction = 11'd1101;
      6'd42: log_fraction = 11'd1122;
      6'd43: log_fraction = 11'd1143;
      6'd44: log_fraction = 11'd1163;
      6'd45: log_fraction = 11'd1184;
      6'd46: log_fraction = 11'd1204;
      6'd47: log_fraction = 11'd1224;
      6'd48: log_fraction = 11'd1244;
      6'd49: log_fraction = 11'd1264;
      6'd50: log_fraction = 11'd1284;
      6'd51: log_fraction = 11'd1303;
      6'd52: log_fraction = 11'd1322;
      6'd53: log_fraction = 11'd1341;
      6'd54: log_fraction = 11'd1360;
      6'd55: log_fraction = 11'd1379;
      6'd56: log_fraction = 11'd1398;
      6'd57: log_fraction = 11'd1416;
      6'd58: log_fraction = 11'd1435;
      6'd59: log_fraction = 11'd1453;
      6'd60: log_fraction = 11'd1471;
      6'd61: log_fraction = 11'd1489;
      6'd62: log_fraction = 11'd1506;
      6'd63: log_fraction = 11'd1524;
    endcase
  endfunction

  parameter int LOG_STEP = 1541;                 // a power ratio of 2, in 1/64 code steps

endpackage
