// Requests and retire of core_pipe as the blocks around it take them, for the formal runs on mutant 20

module pipe_observer
  import tsu_pkg::*;
(
  input  logic                     data_valid,
  input  logic                     data_write,
  input  logic [PC_BITS-1:3]       data_addr,
  input  logic [31:0]              data_wdata,
  input  logic [7:0]               data_byte_enable,
  input  logic                     io_valid,
  input  logic                     io_write,
  input  logic [THREAD_BITS-1:0]   io_thread,
  input  logic [15:2]              io_addr,
  input  logic [31:0]              io_wdata,
  input  logic                     retire_valid,
  input  logic [THREAD_BITS-1:0]   retire_thread,
  input  logic                     retire_pc_write,
  input  logic [PC_BITS-1:2]       retire_pc,
  input  logic                     retire_wfi,
  input  logic                     retire_halt,
  input  logic                     retire_not_ready,
  input  logic [RESOURCE_BITS-1:0] retire_wait_id,
  input  logic                     retire_vector_write,
  input  logic [PC_BITS-1:2]       retire_vector,
  output logic [51:0]              data_request,
  output logic [49:0]              io_request,
  output logic [37:0]              retire
);

  assign data_request = data_valid ? {data_write, data_addr, data_wdata, data_byte_enable} : '0;
  assign io_request = io_valid ? {io_write, io_thread, io_addr, io_wdata} : '0;
  assign retire = retire_valid ? {retire_thread, retire_pc_write, retire_pc, retire_wfi, retire_halt,
                                  retire_not_ready, retire_wait_id, retire_vector_write, retire_vector}
                               : '0;

endmodule

bind core_pipe pipe_observer u_observer (
  .*,
  .data_request (),
  .io_request   (),
  .retire       ()
);
