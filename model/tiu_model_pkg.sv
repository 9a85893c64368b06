// Reference model of the triangle intersection unit, with record and ray builders
package tiu_model_pkg;

  // Tile row, running-hit loop and reset stretch
  localparam int TILE_COUNT = 10;
  localparam int LOOP_CYCLES = 3 * TILE_COUNT + 2;
  localparam int RESET_STRETCH = LOOP_CYCLES + 4;

  localparam int RECORD_WORDS = 256;
  localparam int MAX_VERTICES = 66;
  localparam int MAX_CODES = 128;
  localparam int T_MAX_VALUE = (1 << 20) - 1;

  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_STRIP = 2'b10;
  localparam logic [1:0] KIND_FAN = 2'b11;

  typedef logic [255:0] word_t;
  typedef word_t word_queue_t[$];

  typedef struct packed {
    logic [11:0] z;
    logic [11:0] y;
    logic [11:0] x;
  } vertex_t;

  typedef struct packed {
    logic [19:0] tag;
    logic [19:0] tmax;
    logic [1:0] axis;
    logic signed [13:0] shear_z;
    logic signed [15:0] shear_y;
    logic signed [15:0] shear_x;
    logic signed [15:0] origin_z;
    logic signed [15:0] origin_y;
    logic signed [15:0] origin_x;
  } ray_t;

  typedef struct packed {
    logic [19:0] tag;
    logic hit;
    logic [6:0] triangle;
    logic [19:0] t;
  } hit_t;

  typedef struct {
    longint x;
    longint y;
    longint z;
  } sheared_t;

  typedef struct {
    int index;
    int p;
    int q;
    int r;
    bit sel;
    int strip;
    int position;
    int segment;
    int tile;
  } triangle_t;

  // Ray and hit words

  function automatic logic [135:0] encode_ray(ray_t ray);
    return {ray.tag, ray.tmax, ray.axis, ray.shear_z, ray.shear_y, ray.shear_x,
            ray.origin_z, ray.origin_y, ray.origin_x};
  endfunction

  function automatic ray_t decode_ray(logic [135:0] word);
    ray_t ray;
    ray.origin_x = word[15:0];
    ray.origin_y = word[31:16];
    ray.origin_z = word[47:32];
    ray.shear_x = word[63:48];
    ray.shear_y = word[79:64];
    ray.shear_z = word[93:80];
    ray.axis = word[95:94];
    ray.tmax = word[115:96];
    ray.tag = word[135:116];
    return ray;
  endfunction

  function automatic logic [47:0] encode_hit(hit_t result);
    return {result.tag, result.hit, result.triangle, result.t};
  endfunction

  function automatic hit_t decode_hit(logic [47:0] word);
    hit_t result;
    result.t = word[19:0];
    result.triangle = word[26:20];
    result.hit = word[27];
    result.tag = word[47:28];
    return result;
  endfunction

  function automatic string hit_text(hit_t result);
    return $sformatf("tag %05h hit %0d t %05h (%0.3f) triangle %0d",
                     result.tag, result.hit, result.t, real'(result.t) / 128.0, result.triangle);
  endfunction

  function automatic string ray_text(ray_t ray);
    return $sformatf("tag %05h origin (%0d %0d %0d) shear (%0d %0d %0d) axis %0d tmax %05h",
                     ray.tag, ray.origin_x, ray.origin_y, ray.origin_z,
                     ray.shear_x, ray.shear_y, ray.shear_z, ray.axis, ray.tmax);
  endfunction

  // Shear and rounding

  function automatic longint round_even(longint value, int fraction);
    longint floor_value;
    longint remainder;
    longint half;
    floor_value = value >>> fraction;
    remainder = value - (floor_value <<< fraction);
    half = 64'sd1 <<< (fraction - 1);
    if (remainder > half || (remainder == half && floor_value[0]))
      floor_value = floor_value + 1;
    return floor_value;
  endfunction

  function automatic longint saturate14(longint value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  function automatic longint coordinate(vertex_t vertex, int axis);
    case (axis)
      0: return longint'(vertex.x);
      1: return longint'(vertex.y);
      default: return longint'(vertex.z);
    endcase
  endfunction

  function automatic longint origin_component(ray_t ray, int axis);
    case (axis)
      0: return longint'(ray.origin_x);
      1: return longint'(ray.origin_y);
      default: return longint'(ray.origin_z);
    endcase
  endfunction

  function automatic sheared_t shear_vertex(ray_t ray, vertex_t vertex);
    sheared_t result;
    int axis_z;
    int axis_x;
    int axis_y;
    longint relative_x;
    longint relative_y;
    longint relative_z;
    longint exact_x;
    longint exact_y;
    longint exact_z;

    axis_z = (ray.axis == 2'd3) ? 2 : int'(ray.axis);
    axis_x = (axis_z + 1) % 3;
    axis_y = (axis_z + 2) % 3;

    relative_x = coordinate(vertex, axis_x) * 4 - origin_component(ray, axis_x);
    relative_y = coordinate(vertex, axis_y) * 4 - origin_component(ray, axis_y);
    relative_z = coordinate(vertex, axis_z) * 4 - origin_component(ray, axis_z);

    exact_x = relative_x * 16384 - longint'(ray.shear_x) * relative_z;
    exact_y = relative_y * 16384 - longint'(ray.shear_y) * relative_z;
    exact_z = longint'(ray.shear_z) * relative_z;

    result.x = saturate14(round_even(exact_x, 16));
    result.y = saturate14(round_even(exact_y, 16));
    result.z = saturate14(round_even(exact_z, 14));
    return result;
  endfunction

  function automatic longint edge_function(sheared_t a, sheared_t b);
    return a.x * b.y - a.y * b.x;
  endfunction

  // Reciprocal seed and one Newton step

  function automatic longint reciprocal_seed(int entry);
    return longint'((64'd1 << 31) / (64'd32768 + 64'd128 * entry + 64'd64));
  endfunction

  function automatic int leading_one(longint value);
    for (int bit_index = 62; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return -1;
  endfunction

  function automatic longint distance(longint numerator, longint denominator);
    int position;
    longint mantissa;
    longint seed;
    longint error_term;
    longint refined;
    logic [127:0] product;
    logic [127:0] full;

    position = leading_one(denominator);
    if (position >= 15)
      mantissa = denominator >> (position - 15);
    else
      mantissa = denominator << (15 - position);
    seed = reciprocal_seed(int'(mantissa[14:7]));
    error_term = (64'sd1 <<< 32) - mantissa * seed;
    refined = (seed * error_term) >>> 28;
    product = 128'(numerator) * 128'(refined);
    full = product >> (12 + position);
    if (full > 128'(T_MAX_VALUE))
      return T_MAX_VALUE;
    return longint'(full);
  endfunction

  // Triangle test: returns 1 with the distance when the triangle is a hit

  function automatic bit test_triangle(ray_t ray, vertex_t p, vertex_t q, vertex_t r,
                                       output longint t);
    sheared_t ps;
    sheared_t qs;
    sheared_t rs;
    longint u;
    longint v;
    longint w;
    longint determinant;
    longint volume;
    longint magnitude;
    longint numerator;

    t = 0;
    ps = shear_vertex(ray, p);
    qs = shear_vertex(ray, q);
    rs = shear_vertex(ray, r);

    u = edge_function(qs, rs);
    v = edge_function(rs, ps);
    w = edge_function(ps, qs);
    determinant = u + v + w;
    volume = u * ps.z + v * qs.z + w * rs.z;

    if (determinant == 0)
      return 0;
    if (!((u >= 0 && v >= 0 && w >= 0) || (u <= 0 && v <= 0 && w <= 0)))
      return 0;

    magnitude = (determinant < 0) ? -determinant : determinant;
    numerator = (determinant < 0) ? -volume : volume;
    if (numerator < 0)
      return 0;

    t = distance(numerator, magnitude);
    return t <= longint'(ray.tmax);
  endfunction

  // Merge: nearest first, ties to the lower triangle index

  function automatic hit_t merge_hit(hit_t running, bit hit, longint t, int triangle);
    hit_t result;
    result = running;
    if (!hit)
      return result;
    if (!running.hit || t < longint'(running.t) ||
        (t == longint'(running.t) && triangle < int'(running.triangle))) begin
      result.hit = 1'b1;
      result.t = t[19:0];
      result.triangle = triangle[6:0];
    end
    return result;
  endfunction

  // Decoded cluster

  class cluster_model;
    int vertex_count;
    int code_count;
    int topology_word;
    int record_words;
    bit malformed;
    bit overflow;
    string reason;
    vertex_t vertices[MAX_VERTICES];
    triangle_t triangles[$];
    int segment_count;

    function new();
      vertex_count = 0;
      code_count = 0;
      topology_word = 0;
      record_words = 0;
      malformed = 0;
      overflow = 0;
      reason = "";
      segment_count = 1;
      foreach (vertices[index])
        vertices[index] = '0;
    endfunction

    function bit rejected();
      return malformed || overflow;
    endfunction

    function void mark(string why);
      if (!malformed)
        reason = why;
      malformed = 1;
    endfunction

    function hit_t trace(ray_t ray);
      hit_t result;
      bit hit;
      longint t;
      result = '0;
      result.tag = ray.tag;
      if (rejected())
        return result;
      foreach (triangles[index]) begin
        hit = test_triangle(ray, vertices[triangles[index].p], vertices[triangles[index].q],
                            vertices[triangles[index].r], t);
        result = merge_hit(result, hit, t, triangles[index].index);
      end
      return result;
    endfunction

    function string summary();
      string text;
      text = $sformatf("NV %0d NC %0d WT %0d words %0d triangles %0d segments %0d", vertex_count,
                       code_count, topology_word, record_words, triangles.size(), segment_count);
      if (overflow)
        text = {text, " overflow"};
      if (malformed)
        text = {text, " malformed (", reason, ")"};
      return text;
    endfunction

    function string triangle_text(int index);
      triangle_t triangle;
      triangle = triangles[index];
      return $sformatf("triangle %0d (%0d %0d %0d) sel %0d strip %0d segment %0d tile %0d: %h %h %h",
                       triangle.index, triangle.p, triangle.q, triangle.r, triangle.sel, triangle.strip,
                       triangle.segment, triangle.tile, vertices[triangle.p], vertices[triangle.q],
                       vertices[triangle.r]);
    endfunction

    // distance of one triangle, for directed cases that aim at it
    function bit triangle_distance(ray_t ray, int triangle, output longint t);
      return test_triangle(ray, vertices[triangles[triangle].p], vertices[triangles[triangle].q],
                           vertices[triangles[triangle].r], t);
    endfunction
  endclass

  // Record decode

  function automatic logic [511:0] block_string(word_t words[$], int first_word);
    logic [511:0] value;
    value = '0;
    if (first_word < words.size())
      value[255:0] = words[first_word];
    if (first_word + 1 < words.size())
      value[511:256] = words[first_word + 1];
    return value;
  endfunction

  function automatic logic [11:0] offset_field(logic [511:0] bits, int offset, int width);
    logic [11:0] value;
    value = bits[offset +: 12];
    return value & 12'((1 << width) - 1);
  endfunction

  // The decoder is a class so that the simulator builds it once for all its callers
  class record_decoder;
    static function cluster_model decode(word_t words[$], int beats);
      cluster_model cluster;
      int word_index;
      logic [511:0] bits;
      int block_count;
      int base[3];
      int width[3];
      int width_sum;
      int offset;
      int vertex;
      int decoded;
      int code_words;
      logic [15:0] code;
      logic [1:0] kind;
      int field_a;
      int field_c;
      bit strip_open;
      int strip;
      int position;
      int previous_p;
      int previous_q;
      int previous_r;
      int lead_p;
      int lead_q;
      int triangle_count;
      triangle_t triangle;

      cluster = new();
      cluster.overflow = beats > RECORD_WORDS;
      cluster.record_words = (beats > RECORD_WORDS) ? RECORD_WORDS : beats;
      if (words.size() > RECORD_WORDS)
        words = words[0:RECORD_WORDS-1];

      cluster.vertex_count = int'(words[0][6:0]);
      cluster.code_count = int'(words[0][15:8]);
      cluster.topology_word = int'(words[0][23:16]);

      if (cluster.vertex_count > MAX_VERTICES)
        cluster.mark("vertex count");
      if (cluster.code_count > MAX_CODES)
        cluster.mark("code count");
      if (cluster.malformed)
        return cluster;

      // vertex blocks
      word_index = 1;
      block_count = (cluster.vertex_count + 7) / 8;
      for (int block = 0; block < block_count; block++) begin
        bits = block_string(words, word_index);
        for (int axis = 0; axis < 3; axis++) begin
          base[axis] = int'(bits[12 * axis +: 12]);
          width[axis] = int'(bits[36 + 4 * axis +: 4]) + 1;
          if (width[axis] > 12)
            cluster.mark("width");
        end
        width_sum = width[0] + width[1] + width[2];
        decoded = cluster.vertex_count - 8 * block;
        if (decoded > 8)
          decoded = 8;
        if (!cluster.malformed) begin
          for (int slot = 0; slot < decoded; slot++) begin
            vertex = 8 * block + slot;
            offset = 48 + slot * width_sum;
            cluster.vertices[vertex].x = 12'(base[0]) + offset_field(bits, offset, width[0]);
            offset = offset + width[0];
            cluster.vertices[vertex].y = 12'(base[1]) + offset_field(bits, offset, width[1]);
            offset = offset + width[1];
            cluster.vertices[vertex].z = 12'(base[2]) + offset_field(bits, offset, width[2]);
          end
        end
        word_index = word_index + ((48 + 8 * width_sum <= 256) ? 1 : 2);
      end
      if (word_index > cluster.topology_word)
        cluster.mark("blocks beyond topology");
      code_words = (cluster.code_count + 15) / 16;
      if (cluster.record_words < cluster.topology_word + code_words)
        cluster.mark("short record");
      if (cluster.malformed)
        return cluster;

      // topology
      strip_open = 0;
      strip = -1;
      position = 0;
      previous_p = 0;
      previous_q = 0;
      previous_r = 0;
      lead_p = 0;
      lead_q = 0;
      triangle_count = 0;
      for (int index = 0; index < cluster.code_count; index++) begin
        code = words[cluster.topology_word + index / 16][16 * (index % 16) +: 16];
        kind = code[15:14];
        field_a = int'(code[13:7]);
        field_c = int'(code[6:0]);
        if (kind == 2'b00) begin
          cluster.mark("kind 00");
        end else if (kind == KIND_START) begin
          if (field_a >= cluster.vertex_count || field_c >= cluster.vertex_count)
            cluster.mark("start index");
          strip_open = 1;
          strip = strip + 1;
          position = 0;
          lead_p = field_a;
          lead_q = field_c;
        end else begin
          if (!strip_open)
            cluster.mark("triangle before start");
          if (field_c >= cluster.vertex_count)
            cluster.mark("triangle index");
          if (position == 0) begin
            triangle.p = lead_p;
            triangle.q = lead_q;
          end else if (kind == KIND_STRIP) begin
            triangle.p = previous_q;
            triangle.q = previous_r;
          end else begin
            triangle.p = previous_r;
            triangle.q = previous_p;
          end
          triangle.r = field_c;
          triangle.index = triangle_count;
          triangle.sel = 0;
          triangle.strip = strip;
          triangle.position = position;
          triangle.segment = 0;
          triangle.tile = position % TILE_COUNT;
          if (position > 0 && kind == KIND_FAN)
            cluster.triangles[cluster.triangles.size() - 1].sel = 1;
          cluster.triangles.push_back(triangle);
          previous_p = triangle.p;
          previous_q = triangle.q;
          previous_r = triangle.r;
          position = position + 1;
          triangle_count = triangle_count + 1;
        end
      end
      if (cluster.malformed) begin
        cluster.triangles.delete();
        return cluster;
      end

      // segments, for coverage reports only
      cluster.segment_count = 0;
      foreach (cluster.triangles[index]) begin
        if (cluster.triangles[index].tile == 0)
          cluster.segment_count = cluster.segment_count + 1;
        cluster.triangles[index].segment = cluster.segment_count - 1;
      end
      if (cluster.segment_count == 0)
        cluster.segment_count = 1;
      return cluster;
    endfunction
  endclass

  function automatic cluster_model decode_record(word_t words[$], int beats);
    return record_decoder::decode(words, beats);
  endfunction

  // Pseudo-random source, independent of the simulator's own generator

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    endfunction

    function longint unsigned next();
      longint unsigned mixed;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      return mixed ^ (mixed >> 31);
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function word_t word();
      word_t value;
      for (int part = 0; part < 4; part++)
        value[64 * part +: 64] = next();
      return value;
    endfunction
  endclass

  // Record builder

  class record_builder;
    vertex_t vertices[$];
    logic [11:0] base_x[$];
    logic [11:0] base_y[$];
    logic [11:0] base_z[$];
    int width_x[$];
    int width_y[$];
    int width_z[$];
    logic [15:0] codes[$];

    // layout options and deliberate faults
    int gap_words;
    int tail_words;
    int drop_words;
    int header_vertex_count;
    int header_code_count;
    int header_topology_word;
    int bad_width_block;
    int total_beats;
    bit junk;

    function new();
      gap_words = 0;
      tail_words = 0;
      drop_words = 0;
      header_vertex_count = -1;
      header_code_count = -1;
      header_topology_word = -1;
      bad_width_block = -1;
      total_beats = -1;
      junk = 1;
    endfunction

    function void add_code(logic [1:0] kind, int a, int c);
      codes.push_back({kind, 7'(a), 7'(c)});
    endfunction

    function void add_start(int a, int c);
      add_code(KIND_START, a, c);
    endfunction

    // a block of random vertices with the given base and widths
    function void add_random_block(random_source source, int count, int wx, int wy, int wz);
      vertex_t vertex;
      logic [11:0] bx;
      logic [11:0] by;
      logic [11:0] bz;
      bx = 12'(source.range(0, 4095));
      by = 12'(source.range(0, 4095));
      bz = 12'(source.range(0, 4095));
      base_x.push_back(bx);
      base_y.push_back(by);
      base_z.push_back(bz);
      width_x.push_back(wx);
      width_y.push_back(wy);
      width_z.push_back(wz);
      for (int index = 0; index < count; index++) begin
        vertex.x = bx + 12'(source.range(0, (1 << wx) - 1));
        vertex.y = by + 12'(source.range(0, (1 << wy) - 1));
        vertex.z = bz + 12'(source.range(0, (1 << wz) - 1));
        vertices.push_back(vertex);
      end
    endfunction

    // bases and widths that fit given vertices, plus spare width bits
    function void fit_blocks(int spare);
      int low[3];
      int high[3];
      int widths[3];
      int value;
      base_x.delete();
      base_y.delete();
      base_z.delete();
      width_x.delete();
      width_y.delete();
      width_z.delete();
      for (int first = 0; first < vertices.size(); first += 8) begin
        for (int axis = 0; axis < 3; axis++) begin
          low[axis] = 4095;
          high[axis] = 0;
        end
        for (int index = first; index < first + 8 && index < vertices.size(); index++)
          for (int axis = 0; axis < 3; axis++) begin
            value = int'(coordinate(vertices[index], axis));
            if (value < low[axis])
              low[axis] = value;
            if (value > high[axis])
              high[axis] = value;
          end
        for (int axis = 0; axis < 3; axis++) begin
          widths[axis] = 1;
          while ((1 << widths[axis]) <= high[axis] - low[axis])
            widths[axis]++;
          widths[axis] = widths[axis] + spare;
          if (widths[axis] > 12)
            widths[axis] = 12;
        end
        base_x.push_back(12'(low[0]));
        base_y.push_back(12'(low[1]));
        base_z.push_back(12'(low[2]));
        width_x.push_back(widths[0]);
        width_y.push_back(widths[1]);
        width_z.push_back(widths[2]);
      end
    endfunction

    function int block_words(int block);
      int sum;
      sum = width_x[block] + width_y[block] + width_z[block];
      return (48 + 8 * sum <= 256) ? 1 : 2;
    endfunction

    function int vertex_words();
      int count;
      count = 0;
      foreach (width_x[block])
        count = count + block_words(block);
      return count;
    endfunction

    function int triangle_count();
      int count;
      count = 0;
      foreach (codes[index])
        if (codes[index][15])
          count++;
      return count;
    endfunction

    function word_queue_t encode(random_source source);
      word_queue_t words;
      word_t header;
      word_t block_string[2];
      int topology;
      int word_count;
      int count;
      int width_sum;
      int offset;
      int used;
      logic [11:0] offset_x;
      logic [11:0] offset_y;
      logic [11:0] offset_z;
      logic [511:0] packed_block;

      count = (header_vertex_count >= 0) ? header_vertex_count : vertices.size();
      topology = (header_topology_word >= 0) ? header_topology_word : 1 + vertex_words() + gap_words;
      header = junk ? source.word() : '0;
      header[6:0] = 7'(count);
      header[15:8] = 8'((header_code_count >= 0) ? header_code_count : codes.size());
      header[23:16] = 8'(topology);
      words.push_back(header);

      // vertex blocks
      foreach (width_x[block]) begin
        packed_block = junk ? {source.word(), source.word()} : '0;
        width_sum = width_x[block] + width_y[block] + width_z[block];
        packed_block[11:0] = base_x[block];
        packed_block[23:12] = base_y[block];
        packed_block[35:24] = base_z[block];
        packed_block[39:36] = 4'(width_x[block] - 1);
        packed_block[43:40] = 4'(width_y[block] - 1);
        packed_block[47:44] = 4'(width_z[block] - 1);
        if (block == bad_width_block)
          packed_block[39 + 4 * source.range(0, 2) -: 4] = 4'(source.range(12, 15));
        for (int slot = 0; slot < 8; slot++) begin
          offset = 48 + slot * width_sum;
          if (8 * block + slot < vertices.size()) begin
            offset_x = vertices[8 * block + slot].x - base_x[block];
            offset_y = vertices[8 * block + slot].y - base_y[block];
            offset_z = vertices[8 * block + slot].z - base_z[block];
            if (int'(offset_x) >= (1 << width_x[block]) || int'(offset_y) >= (1 << width_y[block]) ||
                int'(offset_z) >= (1 << width_z[block]))
              $fatal(1, "record builder: vertex %0d does not fit its block", 8 * block + slot);
            for (int bit_index = 0; bit_index < width_x[block]; bit_index++)
              packed_block[offset + bit_index] = offset_x[bit_index];
            offset = offset + width_x[block];
            for (int bit_index = 0; bit_index < width_y[block]; bit_index++)
              packed_block[offset + bit_index] = offset_y[bit_index];
            offset = offset + width_y[block];
            for (int bit_index = 0; bit_index < width_z[block]; bit_index++)
              packed_block[offset + bit_index] = offset_z[bit_index];
          end
        end
        used = block_words(block);
        words.push_back(packed_block[255:0]);
        if (used == 2)
          words.push_back(packed_block[511:256]);
      end

      // gap up to the topology start
      while (words.size() < topology)
        words.push_back(junk ? source.word() : '0);

      // topology codes
      for (int first = 0; first < codes.size(); first += 16) begin
        header = junk ? source.word() : '0;
        for (int slot = 0; slot < 16; slot++)
          if (first + slot < codes.size())
            header[16 * slot +: 16] = codes[first + slot];
        if (words.size() == topology + first / 16)
          words.push_back(header);
        else
          words[topology + first / 16] = header;
      end

      for (int index = 0; index < tail_words; index++)
        words.push_back(junk ? source.word() : '0);
      for (int index = 0; index < drop_words && words.size() > 1; index++)
        void'(words.pop_back());
      while (total_beats > words.size())
        words.push_back(junk ? source.word() : '0);
      return words;
    endfunction
  endclass

  // Ray builders

  // a ray from an origin (raw, quarter units) towards a target (raw), sheared so that t counts
  // grid units along the dominant axis
  function automatic ray_t aim_ray(longint origin[3], longint target[3], int tmax, int tag);
    ray_t ray;
    longint direction[3];
    longint magnitude[3];
    int axis_z;
    int axis_x;
    int axis_y;
    for (int axis = 0; axis < 3; axis++) begin
      direction[axis] = target[axis] - origin[axis];
      magnitude[axis] = (direction[axis] < 0) ? -direction[axis] : direction[axis];
    end
    axis_z = 2;
    if (magnitude[0] >= magnitude[1] && magnitude[0] >= magnitude[2])
      axis_z = 0;
    else if (magnitude[1] >= magnitude[2])
      axis_z = 1;
    axis_x = (axis_z + 1) % 3;
    axis_y = (axis_z + 2) % 3;
    ray = '0;
    ray.origin_x = 16'(origin[0]);
    ray.origin_y = 16'(origin[1]);
    ray.origin_z = 16'(origin[2]);
    ray.axis = 2'(axis_z);
    if (direction[axis_z] == 0) begin
      ray.shear_z = 14'sd4096;
    end else begin
      ray.shear_x = 16'((direction[axis_x] * 16384) / direction[axis_z]);
      ray.shear_y = 16'((direction[axis_y] * 16384) / direction[axis_z]);
      ray.shear_z = (direction[axis_z] < 0) ? -14'sd4096 : 14'sd4096;
    end
    ray.tmax = 20'(tmax);
    ray.tag = 20'(tag);
    return ray;
  endfunction

  // a point inside triangle (p, q, r) from barycentric weights out of 1024, in raw units
  function automatic void triangle_point(vertex_t p, vertex_t q, vertex_t r, int weight_p,
                                         int weight_q, output longint point[3]);
    int weight_r;
    weight_r = 1024 - weight_p - weight_q;
    for (int axis = 0; axis < 3; axis++)
      point[axis] = (coordinate(p, axis) * weight_p + coordinate(q, axis) * weight_q +
                     coordinate(r, axis) * weight_r) * 4 / 1024;
  endfunction

  // Clusters and rays for arithmetic corners: tiny and large determinants, reciprocal
  // truncations and saturated shears. A sized cluster keeps each triangle in its own quadrant of
  // the ray frame, so a ray aimed at one triangle meets no other.

  class corner_builder;
    random_source source;
    int axis;

    function new(random_source shared_source);
      source = shared_source;
      axis = 2;
    endfunction

    // a vertex from coordinates along kx, ky and kz
    function vertex_t frame_vertex(int along_x, int along_y, int along_z);
      int world[3];
      world[(axis + 1) % 3] = along_x;
      world[(axis + 2) % 3] = along_y;
      world[axis] = along_z;
      return {12'(world[2]), 12'(world[1]), 12'(world[0])};
    endfunction

    function ray_t frame_ray(int along_x, int along_y, int along_z);
      ray_t ray;
      int world[3];
      world[(axis + 1) % 3] = along_x;
      world[(axis + 2) % 3] = along_y;
      world[axis] = along_z;
      ray = '0;
      ray.origin_x = 16'(world[0]);
      ray.origin_y = 16'(world[1]);
      ray.origin_z = 16'(world[2]);
      ray.axis = (axis == 2 && source.chance(30)) ? 2'd3 : 2'(axis);
      ray.tmax = 20'(T_MAX_VALUE);
      return ray;
    endfunction

    // a ray along the dominant axis through a vertex, which shears to (0, 0), so two edge
    // functions are 0 and Tp is |det| times the vertex depth; a far ray has t above 2^19
    function ray_t vertex_ray(vertex_t vertex, bit far);
      ray_t ray;
      int shear_z;
      int depth;
      if (far) begin
        shear_z = source.range(5500, 8191);
        depth = source.range(12000, 16383);
      end else begin
        shear_z = source.range(1, 8191);
        depth = source.range(1, 16383);
      end
      // a negative direction looks at the vertex from beyond it
      if (source.chance(25)) begin
        shear_z = -shear_z;
        depth = -depth;
      end
      ray = frame_ray(4 * int'(coordinate(vertex, (axis + 1) % 3)), 4 * int'(coordinate(vertex, (axis + 2) % 3)),
                      4 * int'(coordinate(vertex, axis)) - depth);
      ray.shear_z = 14'(shear_z);
      return ray;
    endfunction

    // one strip of one triangle with corner P at (base_x, base_y) of the frame, whose sheared
    // determinant has magnitude size, or a random shape for size 0
    function void add_sized_triangle(record_builder builder, int base_x, int base_y, int size, int span);
      int offset_x[3];
      int offset_y[3];
      int width;
      int height;
      int swap;
      int first;
      offset_x[0] = 0;
      offset_y[0] = 0;
      if (size > 0) begin
        // Q = P + (width, 1) and R = P + (width * height - size, height)
        width = 1;
        while (width * width < size)
          width++;
        width = width * source.range(50, 200) / 100;
        width = (width < 1) ? 1 : (width > span) ? span : width;
        height = (size + width - 1) / width;
        if (height > span) begin
          width = (size + span - 1) / span;
          height = (size + width - 1) / width;
        end
        offset_x[1] = width;
        offset_y[1] = 1;
        offset_x[2] = width * height - size;
        offset_y[2] = height;
      end else begin
        do begin
          for (int corner = 1; corner < 3; corner++) begin
            offset_x[corner] = source.range(0, span);
            offset_y[corner] = source.range(0, span);
          end
        end while (offset_x[1] * offset_y[2] == offset_y[1] * offset_x[2]);
      end
      if (source.chance(50))
        for (int corner = 1; corner < 3; corner++) begin
          swap = offset_x[corner];
          offset_x[corner] = offset_y[corner];
          offset_y[corner] = swap;
        end
      first = builder.vertices.size();
      for (int corner = 0; corner < 3; corner++)
        builder.vertices.push_back(frame_vertex(base_x + offset_x[corner], base_y + offset_y[corner],
                                                source.range(0, 4095)));
      if (source.chance(50)) begin
        builder.add_start(first, first + 1);
        builder.add_code(KIND_STRIP, 0, first + 2);
      end else begin
        builder.add_start(first, first + 2);
        builder.add_code(KIND_STRIP, 0, first + 1);
      end
    endfunction

    // up to four sized triangles and 32 vertex rays, a quarter with tmax at t or just below it
    function void sized_cluster(int sizes[$], bit far, output record_builder builder, output ray_t rays[$]);
      cluster_model cluster;
      random_source scratch;
      word_queue_t words;
      triangle_t triangle;
      vertex_t corner;
      ray_t ray;
      longint t;
      int target;
      axis = source.range(0, 2);
      builder = new();
      foreach (sizes[index])
        add_sized_triangle(builder, 2048 * (index % 2), 2048 * (index / 2), sizes[index], 2047);
      builder.fit_blocks(source.range(0, 1));
      scratch = new(1);
      words = builder.encode(scratch);
      cluster = decode_record(words, words.size());
      rays.delete();
      for (int index = 0; index < 32; index++) begin
        target = index % cluster.triangles.size();
        triangle = cluster.triangles[target];
        case (source.range(0, 2))
          0: corner = cluster.vertices[triangle.p];
          1: corner = cluster.vertices[triangle.q];
          default: corner = cluster.vertices[triangle.r];
        endcase
        ray = vertex_ray(corner, far);
        if (source.chance(30) && cluster.triangle_distance(ray, target, t) && t > 0)
          ray.tmax = 20'(t - source.range(0, 1));
        rays.push_back(ray);
      end
    endfunction

    // A shear beyond the guaranteed range pushes the own vertex R past the 14-bit limit in x or y,
    // while P and Q stay near the ray. The clamped R still encloses the ray and a wrapped one
    // does not. Random rays from origins anywhere in the 16-bit range follow.
    function void saturated_cluster(output record_builder builder, output ray_t rays[$], output int hits);
      cluster_model cluster;
      random_source scratch;
      word_queue_t words;
      triangle_t triangle;
      ray_t ray;
      longint origin[3];
      longint target[3];
      int weight_p;
      int across;
      int width;
      int centre;
      int lift;
      int origin_z;
      bit negative;
      bit along_y;
      axis = source.range(0, 2);
      builder = new();
      rays.delete();
      for (int index = 0; index < 16; index++) begin
        negative = source.chance(60);
        along_y = source.chance(60);
        width = source.range(1, 400);
        centre = source.range(width, 4095 - width);
        if (negative) begin
          origin_z = source.range(4, 80);
          lift = source.range(origin_z / 2 + 2, 600);
        end else begin
          origin_z = source.range(-8200, -7800);
          lift = source.range(0, 100);
        end
        // R, then P and Q on either side of the ray
        for (int corner = 0; corner < 3; corner++) begin
          across = (corner == 0) ? centre : (corner == 1) ? centre - width : centre + width;
          if (corner == 0)
            builder.vertices.push_back(along_y ? frame_vertex(across, negative ? 0 : 4095, 0)
                                               : frame_vertex(negative ? 0 : 4095, across, 0));
          else
            builder.vertices.push_back(along_y ? frame_vertex(across, lift, 4095)
                                               : frame_vertex(lift, across, 4095));
        end
        builder.add_start(builder.vertices.size() - 2, builder.vertices.size() - 1);
        builder.add_code(KIND_STRIP, 0, builder.vertices.size() - 3);
        if (along_y) begin
          ray = frame_ray(4 * centre, negative ? 32767 : -32768, origin_z);
          ray.shear_y = negative ? -16'sd32768 : 16'sd32767;
        end else begin
          ray = frame_ray(negative ? 32767 : -32768, 4 * centre, origin_z);
          ray.shear_x = negative ? -16'sd32768 : 16'sd32767;
        end
        ray.shear_z = 14'sd4096;
        rays.push_back(ray);
      end
      builder.fit_blocks(0);
      scratch = new(1);
      words = builder.encode(scratch);
      cluster = decode_record(words, words.size());
      for (int index = 0; index < 16; index++) begin
        triangle = cluster.triangles[source.range(0, cluster.triangles.size() - 1)];
        weight_p = source.range(0, 1024);
        triangle_point(cluster.vertices[triangle.p], cluster.vertices[triangle.q], cluster.vertices[triangle.r],
                       weight_p, source.range(0, 1024 - weight_p), target);
        for (int component = 0; component < 3; component++)
          origin[component] = source.chance(50) ? source.range(-32768, 32767) : source.range(0, 16383);
        rays.push_back(aim_ray(origin, target, T_MAX_VALUE, 0));
      end
      hits = 0;
      foreach (rays[index])
        if (cluster.trace(rays[index]).hit)
          hits++;
    endfunction

    // mantissas whose refined reciprocal drops a fraction within 2^-8 of a unit, where an error
    // in any low partial product bit moves r1
    function void truncation_mantissas(output int mantissas[$]);
      longint seed;
      longint error_term;
      longint fraction;
      mantissas.delete();
      for (int mantissa = 32768; mantissa < 65536; mantissa++) begin
        seed = reciprocal_seed((mantissa >> 7) & 255);
        error_term = (64'sd1 <<< 32) - longint'(mantissa) * seed;
        fraction = (seed * error_term) & ((64'sd1 <<< 28) - 1);
        if (fraction < (64'sd1 <<< 20) || fraction >= (64'sd1 <<< 28) - (64'sd1 <<< 20))
          mantissas.push_back(mantissa);
      end
    endfunction
  endclass

endpackage
