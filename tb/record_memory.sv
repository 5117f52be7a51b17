module record_memory (
  input  logic        drive_tick,
  input  logic        sample_tick,
  input  logic        checking,
  input  logic        quiet,
  input  logic        return_ready_free,
  input  int          generation,
  input  int          read_ready_percent,
  input  int          write_ready_percent,
  input  int          delay_min,
  input  int          delay_max,
  input  logic        hold_returns,
  input  logic        hold_writes,
  input  logic        memory_reset,
  input  logic        rm_rd_valid,
  output logic        rm_rd_ready,
  input  logic [16:0] rm_rd_addr,
  input  logic [6:0]  rm_rd_tag,
  output logic        rm_rdata_valid,
  input  logic        rm_rdata_ready,
  output logic [63:0] rm_rdata,
  output logic [6:0]  rm_rdata_tag,
  input  logic        rm_wr_valid,
  output logic        rm_wr_ready,
  input  logic [16:0] rm_wr_addr,
  input  logic [63:0] rm_wr_data,
  output int          errors,
  output int          outstanding,
  output int          stale_outstanding,
  output int          stale_returns
);

  typedef struct {
    logic [16:0] address;
    logic [6:0]  tag;
    logic [63:0] word;
    longint      accepted;
    longint      due;
    int          generation;
  } read_t;

  logic [63:0] records[int];
  read_t       reads[$];
  read_t       returning;
  logic        presenting;
  longint      now;
  int          late_limit;
  bit          held[int];   // addresses whose returns wait for a release

  initial begin
    rm_rd_ready = 1'b0;
    rm_rdata_valid = 1'b0;
    rm_rdata = '0;
    rm_rdata_tag = '0;
    rm_wr_ready = 1'b0;
    presenting = 1'b0;
    now = 0;
    errors = 0;
    outstanding = 0;
    stale_outstanding = 0;
    stale_returns = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR record memory, cycle %0d: %s", now, text);
  endfunction

  function automatic logic [63:0] peek(logic [16:0] address);
    return records.exists(int'(address)) ? records[int'(address)] : 64'd0;
  endfunction

  function automatic void preload(logic [16:0] address, logic [63:0] word);
    records[int'(address)] = word;
  endfunction

  // A held address returns only after its release, and still within 200 cycles of its read.
  function automatic void hold(logic [16:0] address);
    held[int'(address)] = 1'b1;
  endfunction

  function automatic void release_hold(logic [16:0] address);
    held.delete(int'(address));
  endfunction

  // DRIVE
  always @(posedge drive_tick) begin
    int pick;
    now++;
    rm_rd_ready = $urandom_range(99) < read_ready_percent;
    rm_wr_ready = !hold_writes && $urandom_range(99) < write_ready_percent;

    // The memory is reset with the engine at power-up, so it takes nothing that the engine
    // shows before its own reset has acted.
    if (memory_reset) begin
      rm_rd_ready = 1'b0;
      rm_wr_ready = 1'b0;
    end

    // oldest due return first
    if (!presenting && !hold_returns) begin
      pick = -1;
      foreach (reads[index]) begin
        if (held.exists(int'(reads[index].address)))
          continue;
        if (reads[index].due <= now && (pick < 0 || reads[index].due < reads[pick].due))
          pick = index;
      end
      if (pick >= 0) begin
        returning = reads[pick];
        reads.delete(pick);
        presenting = 1'b1;
      end
    end
    rm_rdata_valid = presenting;
    rm_rdata = presenting ? returning.word : {$urandom, $urandom};
    rm_rdata_tag = presenting ? returning.tag : 7'($urandom);
  end

  // SAMPLE
  always @(posedge sample_tick) begin
    logic read_taken;
    logic write_taken;
    read_taken = rm_rd_valid && rm_rd_ready;
    write_taken = rm_wr_valid && rm_wr_ready;

    if (checking && quiet && (rm_rd_valid || rm_wr_valid))
      fail($sformatf("read valid %0b, write valid %0b while the engine is in reset", rm_rd_valid, rm_wr_valid));
    if (checking && !return_ready_free && !rm_rdata_ready)
      fail("rm_rdata_ready low outside reset and BIST");

    // read channel, data as of acceptance
    if (checking && read_taken) begin
      foreach (reads[index]) begin
        if (reads[index].tag == rm_rd_tag)
          fail($sformatf("read of %05h with tag %0d, which is still outstanding", rm_rd_addr, rm_rd_tag));
        if (reads[index].address == rm_rd_addr && reads[index].generation == generation)
          fail($sformatf("second read of queue %05h while its first is outstanding", rm_rd_addr));
      end
      if (presenting && returning.tag == rm_rd_tag)
        fail($sformatf("read with tag %0d while that tag's return waits", rm_rd_tag));
      if (presenting && returning.address == rm_rd_addr && returning.generation == generation)
        fail($sformatf("second read of queue %05h while its first is returning", rm_rd_addr));
      if (rm_wr_valid && rm_wr_addr == rm_rd_addr)
        fail($sformatf("read of queue %05h while its write waits for acceptance", rm_rd_addr));
    end
    if (read_taken) begin
      read_t entry;
      entry.address = rm_rd_addr;
      entry.tag = rm_rd_tag;
      entry.word = peek(rm_rd_addr);
      entry.accepted = now;
      entry.due = now + longint'($urandom_range(delay_max, delay_min));
      entry.generation = generation;
      reads.push_back(entry);
    end

    // write channel
    if (write_taken) begin
      if (checking) begin
        foreach (reads[index]) begin
          if (reads[index].address == rm_wr_addr && reads[index].generation == generation)
            fail($sformatf("write of queue %05h while its read is outstanding", rm_wr_addr));
        end
        if (presenting && returning.address == rm_wr_addr && returning.generation == generation)
          fail($sformatf("write of queue %05h while its read is returning", rm_wr_addr));
      end
      records[int'(rm_wr_addr)] = rm_wr_data;
    end

    // return channel
    if (presenting && rm_rdata_ready) begin
      presenting = 1'b0;
      if (returning.generation != generation)
        stale_returns++;
    end
    foreach (reads[index])
      if (held.exists(int'(reads[index].address)) && now - reads[index].accepted == 200)
        fail($sformatf("read of %05h held for 200 cycles", reads[index].address));
    outstanding = reads.size() + (presenting ? 1 : 0);
    stale_outstanding = (presenting && returning.generation != generation) ? 1 : 0;
    foreach (reads[index])
      if (reads[index].generation != generation)
        stale_outstanding++;
  end

endmodule
