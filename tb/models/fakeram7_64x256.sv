module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] memory [0:63];
  string own_path;

  // A flattened netlist names the macro as one escaped identifier, which the netlist simulation may also prefix, so
  // the escapes are dropped and the fault path is matched by its slice scope in front and its local name behind.
  function automatic string plain(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        result = {result, name.substr(i, i)};
    return result;
  endfunction

  function automatic bit selected(input string path);
    int dots;
    int cut;
    string scope;
    string local_name;
    dots = 0;
    cut = -1;
    for (int i = path.len() - 1; i >= 0 && cut < 0; i--)
      if (path[i] == ".") begin
        dots++;
        if (dots == 2)
          cut = i;
      end
    if (cut < 0 || own_path.len() < path.len())
      return 1'b0;
    scope = path.substr(0, cut);
    local_name = path.substr(cut + 1, path.len() - 1);
    return own_path.substr(0, cut) == scope &&
           own_path.substr(own_path.len() - local_name.len(), own_path.len() - 1) == local_name;
  endfunction

  initial begin
    own_path = plain($sformatf("%m"));
  end

  function automatic logic [255:0] faulty(input logic [5:0] row, input logic [255:0] data);
    logic [255:0] result;
    result = data;
    if (dtu_sram_fault_pkg::fault_enable && selected(dtu_sram_fault_pkg::fault_path) &&
        dtu_sram_fault_pkg::fault_row == int'(row))
      result[dtu_sram_fault_pkg::fault_bit] = dtu_sram_fault_pkg::fault_value;
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= faulty(addr_in, memory[addr_in]);
    end
  end

endmodule
