// HITS of one port counted from its resume point

  int resume_hits = -1;
  int resume_hits_port = 0;

  task automatic resume_settings();
    void'($value$plusargs("resume_hits=%d", resume_hits));
    void'($value$plusargs("resume_hits_port=%d", resume_hits_port));
    if (resume_hits >= 0) fork resume_hits_check(); join_none
  endtask

  // HITS is read while the prototype is held at the port's resume point after a loss,
  // and again at the first rise of clk_stop, or at the hold after the last cycle if
  // no stop comes. Both reads are sent as the hold or the stop begins, ahead of the
  // runner's own host commands, so the prototype cannot run on before the first one.
  task automatic resume_hits_check();
    longint resume = -1;
    bit [31:0] at_resume, at_end;
    bit ok;
    string where = "after the last cycle";
    wait (loaded);
    foreach (resume_cycle[i])
      if (resume_port[i] == resume_hits_port && resume < 0) resume = resume_cycle[i];
    if (resume < 0) begin
      check(0, $sformatf("port %0d has a resume point after a loss in the expected log", resume_hits_port));
      return;
    end

    wait (proto.holding && longint'(proto_cycle) == resume);
    reg_read(port_register(resume_hits_port, 6), at_resume);
    ok = read_ok;

    wait (clk_stop === 1'b1 || (proto.holding && longint'(proto_cycle) == last_cycle + 1));
    reg_read(port_register(resume_hits_port, 6), at_end);
    ok &= read_ok;
    if (clk_stop === 1'b1) where = "at the stop";
    $display("port %0d HITS %0d at the resume point %010h, %0d %s", resume_hits_port, at_resume, resume,
             at_end, where);
    check(ok && at_end - at_resume == resume_hits,
          $sformatf("port %0d HITS rose by %0d from the resume point, expected %0d", resume_hits_port,
                    at_end - at_resume, resume_hits));
  endtask
