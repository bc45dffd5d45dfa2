// Forward jobs between resolve and the walker: eight entries, with the job register passed straight through when empty.
module mcr_job_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [7:0]  push_head,
  input  logic [23:0] push_handle,
  input  logic [1:0]  push_class,
  input  logic        push_tag,

  output logic        job_valid,
  output logic [7:0]  job_head,
  output logic [23:0] job_handle,
  output logic [1:0]  job_class,
  output logic        job_tag,
  input  logic        job_take,

  output logic        almost_full
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 35;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] job_entry;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic             empty;
  logic             full;
  logic             store;
  logic             pop;

  assign push_entry = {push_tag, push_class, push_handle, push_head};
  assign head_entry = entry[read_pointer];
  assign empty = count == 4'd0;
  assign full = count == 4'd8;

  // Bypass when empty
  assign job_valid = push_valid || !empty;
  assign job_entry = empty ? push_entry : head_entry;
  assign job_head = job_entry[7:0];
  assign job_handle = job_entry[31:8];
  assign job_class = job_entry[33:32];
  assign job_tag = job_entry[34];

  assign store = push_valid && !(empty && job_take);
  assign pop = job_take && !empty;

  // The job register counts as an entry here. Ready is a register loaded from this flag, so a lookup
  // accepted in cycle a found at most three jobs stored or in the job register in cycle a-1, and the
  // lookups of cycles a-4 to a add five more: eight at most, with no job taken.
  assign almost_full = count[3] || count[2] || (count == 4'd3 && push_valid);

  // Storage
  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= push_entry;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (store && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !store) begin
        count <= count - 4'd1;
      end
    end
  end

  // Proof obligations
  always @(posedge clk) begin
    if (rst_n) begin
      no_push_when_full: assert (!(push_valid && full));
      no_take_when_idle: assert (!(job_take && !job_valid));
    end
  end

endmodule
