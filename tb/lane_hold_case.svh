// A TX chain posted behind a self-looping chain on the same lane, with
// nothing else moving. The bad walk holds the lane for up to 64 round trips,
// so the chain completes only after the error report and the watchdog must
// wait for it.
task automatic lane_hold_case(vq_queue q);
    realtime t_start;
    realtime t_post;
    realtime t_error;
    int used_before;

    t_start = $realtime;
    while (!drained(traffic_list) && $realtime - t_start < 400us)
        #1us;
    if (!drained(traffic_list)) begin
        fail("tb", "traffic not drained 400 us before the lane hold case");
        return;
    end

    // the idle time before the case is no stall
    watch_from = $realtime;
    self_loop_queue(16, q.lane, 64'h0390_0000);

    // the bad walk launches first, so the chain's walk is handed over behind it
    #20us;
    used_before = q.used_count;
    t_post = $realtime;
    q.to_post++;
    expect_queue_error(16, 1);
    t_error = $realtime;
    while (q.used_count == used_before && $realtime - t_error < 100us)
        #1us;
    if (q.used_count == used_before)
        fail("tb", $sformatf("TX chain of queue %0d not completed 100 us after the lane hold ended", q.id));
    note("tb", $sformatf("lane %0d: self-looping chain reported %0.1f us and the TX chain behind it completed %0.1f us after the post",
         q.lane, (t_error - t_post) / 1us, ($realtime - t_post) / 1us));
endtask
