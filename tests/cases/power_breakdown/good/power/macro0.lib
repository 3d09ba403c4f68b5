library(fakeram_case) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
cell(fakeram_case) {
    pin(clk) {
        direction : input;
        internal_power() {
            rise_power(energy) {
                values ("1.0, 1.0")
            }
            fall_power(energy) {
                values ("1.0, 1.0")
            }
        }
    }
    pin(ce_in) {
        direction : input;
    }
}
}
