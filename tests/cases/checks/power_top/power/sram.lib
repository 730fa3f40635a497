/* Clock pins of the two SRAM cells, for the power groups self-test */
library(sram) {
    cell(fakeregfile_64x64) {
        pin(rclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
                fall_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
            }
        }
        pin(wclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
                fall_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
            }
        }
        pin(wen_in) {
            direction : input;
        }
    }
    cell(fakeram7_64x256) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
                fall_power(energy_template) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
            }
        }
    }
}
