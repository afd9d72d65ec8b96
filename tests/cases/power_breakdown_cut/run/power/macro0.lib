/* Written for the power breakdown bad case (make power-breakdown-bad): a made-up block of nine instances. */
library(case_ram) {
cell(case_ram) {
    pin(rclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(t) {
                values ("1.0, 1.0")
            }
            fall_power(t) {
                values ("1.0, 1.0")
            }
        }
    }
    pin(wclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(t) {
                values ("1.0, 1.0")
            }
            fall_power(t) {
                values ("1.0, 1.0")
            }
        }
    }
}
}
