module rake_bit_length #(
    parameter WIDTH = 32,
    parameter COUNT_WIDTH = 6
) (
    input [WIDTH-1:0] value,
    output reg [COUNT_WIDTH-1:0] length
);

integer i;

always @* begin
    length = {COUNT_WIDTH{1'b0}};
    for (i = 0; i < WIDTH; i = i + 1)
        if (value[i])
            length = i[COUNT_WIDTH-1:0] + 1'b1;
end

endmodule
