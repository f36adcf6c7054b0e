# SVF sequence that starts the memory test through the TAP and reads its status
#   tclsh scripts/handoff/tap_sequence.tcl rtl/lzmf_tap.sv rtl/lzmf_pkg.sv OUTPUT.svf

lassign $argv source package output

proc contents {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
set text [contents $source]
set package_text [contents $package]

proc field {text pattern what} {
    if {![regexp $pattern $text -> value]} {
        puts stderr "Error: no $what in the TAP source or package"
        exit 1
    }
    return $value
}

proc to_hex {bits length} {
    return [format %0*X [expr {($length + 3) / 4}] $bits]
}

# Codes and register lengths
set ir_msb [field $text {localparam logic \[(\d+):0\] IR_IDCODE} "IR_IDCODE"]
set ir_length [expr {$ir_msb + 1}]
set version [scan [field $package_text {IDCODE_VERSION = 4'd(\d+);} "IDCODE_VERSION"] %d]
set part [expr 0x[field $package_text {IDCODE_PART = 28'h([0-9A-Fa-f]+);} "IDCODE_PART"]]
set idcode [expr {($version << 28) | $part}]
set start_code [expr 0b[field $text {IR_MBIST_START = \d+'b([01]+);} "IR_MBIST_START"]]
set status_code [expr 0b[field $text {IR_MBIST_STATUS = \d+'b([01]+);} "IR_MBIST_STATUS"]]
set ir_capture [expr 0b[field $text {CAPTURE_IR: ir_shift <= \d+'b([01]+);} "IR capture value"]]
set fail_msb [field $text {input\s+logic\s+\[(\d+):0\]\s+mbist_fail} "mbist_fail"]
set status_length [expr {$fail_msb + 1 + 2}]
set ir_mask [expr {(1 << $ir_length) - 1}]
set status_mask [expr {(1 << $status_length) - 1}]

# Wait for the test. Two March C- passes of ten accesses over 512 words take 10,240 clk cycles,
# and the start crosses two synchronizers, so 12,000 cycles at 115 MHz leave about 15% margin.
set tck_hz 20.0e6
set clk_hz 115.0e6
set wait_cycles 12000
set wait_microseconds [expr {int(ceil($wait_cycles / $clk_hz * 1e6))}]
set wait_tck [expr {int(ceil($wait_microseconds * 1e-6 * $tck_hz / 100.0)) * 100}]

set svf [open $output w]
puts $svf "! lzmf_top: memory test of all 18 macros, started and read through the TAP"
puts $svf "! Written by scripts/handoff/tap_sequence.tcl from [file tail $source]."
puts $svf "! clk must run at 115 MHz from the start to the status read."
puts $svf ""
puts $svf "FREQUENCY [format %.1E $tck_hz] HZ;"
puts $svf "HIR 0;\nTIR 0;\nHDR 0;\nTDR 0;"
puts $svf "ENDIR IDLE;\nENDDR IDLE;"
puts $svf ""
puts $svf "! Test-Logic-Reset selects IDCODE"
puts $svf "TRST OFF;\nSTATE RESET;\nSTATE IDLE;"
puts $svf "SDR 32 TDI ([to_hex 0 32]) TDO ([to_hex $idcode 32]) MASK ([to_hex 0xFFFFFFFF 32]);"
puts $svf ""
puts $svf "! MBIST_START, and Update-DR with 1 starts the test"
puts $svf "SIR $ir_length TDI ([to_hex $start_code $ir_length]) TDO ([to_hex $ir_capture $ir_length]) MASK ([to_hex $ir_mask $ir_length]);"
puts $svf "SDR 1 TDI (1);"
puts $svf ""
puts $svf "! $wait_cycles clk cycles at 115 MHz"
puts $svf [format "RUNTEST IDLE %d TCK %.2E SEC;" $wait_tck [expr {$wait_microseconds * 1e-6}]]
puts $svf ""
puts $svf "! MBIST_STATUS: done (bit 0) high, running (bit 1) low, fail bits [expr {$status_length - 1}]:2 clear"
puts $svf "SIR $ir_length TDI ([to_hex $status_code $ir_length]) TDO ([to_hex $ir_capture $ir_length]) MASK ([to_hex $ir_mask $ir_length]);"
puts $svf "SDR $status_length TDI ([to_hex 0 $status_length]) TDO ([to_hex 1 $status_length]) MASK ([to_hex $status_mask $status_length]);"
puts $svf ""
puts $svf "! rst_n must be applied before traffic, because the test overwrites every macro"
close $svf
