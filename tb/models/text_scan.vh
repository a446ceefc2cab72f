localparam LINE_MAX = 10000;

reg [7:0] line_text [0:LINE_MAX-1];
integer   line_length;
integer   line_pos;
integer   line_number;
reg       line_overflow;

// next line that is neither blank nor a comment, found 0 at the end of the file
task read_line(input integer fd, output integer found);
    integer c;
    reg     done;
    begin
        found = 0;
        done = 1'b0;
        while (!done) begin
            line_length = 0;
            line_overflow = 1'b0;
            line_number = line_number + 1;
            c = $fgetc(fd);
            while (c != -1 && c != 10) begin
                if (c != 13) begin
                    if (line_length < LINE_MAX) begin
                        line_text[line_length] = c[7:0];
                        line_length = line_length + 1;
                    end else begin
                        line_overflow = 1'b1;
                    end
                end
                c = $fgetc(fd);
            end
            line_pos = 0;
            skip_blanks;
            if (line_pos < line_length && line_text[line_pos] != "#") begin
                found = 1;
                done = 1'b1;
            end else if (c == -1) begin
                done = 1'b1;
            end
        end
    end
endtask

task skip_blanks;
    begin
        while (line_pos < line_length && (line_text[line_pos] == " " || line_text[line_pos] == 8'd9))
            line_pos = line_pos + 1;
    end
endtask

function automatic integer hex_value(input [7:0] c);
    begin
        if (c >= "0" && c <= "9")
            hex_value = c - "0";
        else if (c >= "a" && c <= "f")
            hex_value = c - "a" + 10;
        else if (c >= "A" && c <= "F")
            hex_value = c - "A" + 10;
        else
            hex_value = -1;
    end
endfunction

function automatic is_blank(input [7:0] c);
    is_blank = c == " " || c == 8'd9;
endfunction

// unsigned or negative decimal integer
task scan_decimal(output reg signed [63:0] value, output integer ok);
    reg negative;
    begin
        skip_blanks;
        value = 0;
        ok = 0;
        negative = 1'b0;
        if (line_pos < line_length && line_text[line_pos] == "-") begin
            negative = 1'b1;
            line_pos = line_pos + 1;
        end
        while (line_pos < line_length && line_text[line_pos] >= "0" && line_text[line_pos] <= "9") begin
            value = value * 10 + (line_text[line_pos] - "0");
            line_pos = line_pos + 1;
            ok = 1;
        end
        if (line_pos < line_length && !is_blank(line_text[line_pos]))
            ok = 0;
        if (negative)
            value = -value;
    end
endtask

// decimal number with an optional sign and fraction, as the settings file writes it
task scan_real(output real value, output integer ok);
    reg  negative;
    real scale;
    begin
        skip_blanks;
        value = 0.0;
        ok = 0;
        negative = 1'b0;
        if (line_pos < line_length && line_text[line_pos] == "-") begin
            negative = 1'b1;
            line_pos = line_pos + 1;
        end
        while (line_pos < line_length && line_text[line_pos] >= "0" && line_text[line_pos] <= "9") begin
            value = value * 10.0 + (line_text[line_pos] - "0");
            line_pos = line_pos + 1;
            ok = 1;
        end
        if (line_pos < line_length && line_text[line_pos] == ".") begin
            line_pos = line_pos + 1;
            scale = 0.1;
            while (line_pos < line_length && line_text[line_pos] >= "0" && line_text[line_pos] <= "9") begin
                value = value + scale * (line_text[line_pos] - "0");
                scale = scale / 10.0;
                line_pos = line_pos + 1;
            end
        end
        if (line_pos < line_length && !is_blank(line_text[line_pos]))
            ok = 0;
        if (negative)
            value = -value;
    end
endtask

task scan_hex(output reg [63:0] value, output integer ok);
    integer digit;
    begin
        skip_blanks;
        value = 0;
        ok = 0;
        digit = line_pos < line_length ? hex_value(line_text[line_pos]) : -1;
        while (digit >= 0) begin
            value = {value[59:0], digit[3:0]};
            line_pos = line_pos + 1;
            ok = 1;
            digit = line_pos < line_length ? hex_value(line_text[line_pos]) : -1;
        end
        if (line_pos < line_length && !is_blank(line_text[line_pos]))
            ok = 0;
    end
endtask

// a word of up to 16 characters, right-aligned as a string literal would be
task scan_word(output reg [8*16-1:0] word);
    begin
        skip_blanks;
        word = 0;
        while (line_pos < line_length && !is_blank(line_text[line_pos]) && line_text[line_pos] != "=") begin
            word = {word[8*15-1:0], line_text[line_pos]};
            line_pos = line_pos + 1;
        end
    end
endtask

function automatic rest_blank(input integer from);
    integer i;
    begin
        rest_blank = 1'b1;
        for (i = from; i < line_length; i = i + 1)
            if (!is_blank(line_text[i]))
                rest_blank = 1'b0;
    end
endfunction
