Synchronizer stage, data or reset release against the clock edge

.lib "$models" $section
.include "$cells"
.temp $temperature
.options $tolerances

.param supply=$supply
.param half={supply/2}

* Supply and static pins
vdd vdd 0 {supply}
vss vss 0 0
vscan_enable scan_enable 0 0
vscan_data scan_data 0 0

* Clock edges at 2 ns and 6 ns with 100 ps ramps
vclk clk 0 pwl(0 0 1.95n 0 2.05n {supply} 3.95n {supply} 4.05n 0 5.95n 0 6.05n {supply} 7.95n {supply} 8.05n 0)

* Data and reset release under test
vdata data 0 pwl(0 {$data_initial*supply} {$data_time-50p} {$data_initial*supply} {$data_time+50p} {$data_final*supply})
vreset reset_b 0 pwl(0 0 {$reset_time-50p} 0 {$reset_time+50p} {supply})

* First stage and the second stage as its load
xfirst first clk data reset_b scan_data scan_enable vdd vss sg13g2_sdfrbpq_1
xsecond second clk first reset_b scan_data scan_enable vdd vss sg13g2_sdfrbpq_1
cwire first 0 5f

.tran 1p $stop 0 2p
.meas tran clock_to_q trig v(clk) val={half} rise=1 td=5n targ v(first) val={half} cross=1 td=5n
.meas tran final_level find v(first) at=$stop

.control
set num_threads=1
pre_osdi $osdi
pre_osdi $osdi_nqs
run
quit
.endc

.end
