module hohoe_class_select
  import hohoe_ptw_pkg::*;
(
  input  logic [TLB_WAYS-1:0] way_hit,
  input  translation_t [TLB_WAYS-1:0] way_translation,
  input  logic fault,
  input  logic [TAG_BITS-1:0] tag,
  output logic hit,
  output response_t response
);

  // largest class first, way 0 before way 1 within a class
  logic hit_2m;
  logic hit_64k;
  logic [TLB_WAYS-1:0] select;
  translation_t selected;

  assign hit_2m = way_hit[4] || way_hit[5];
  assign hit_64k = way_hit[2] || way_hit[3];

  assign select[4] = way_hit[4];
  assign select[5] = way_hit[5] && !way_hit[4];
  assign select[2] = way_hit[2] && !hit_2m;
  assign select[3] = way_hit[3] && !way_hit[2] && !hit_2m;
  assign select[0] = way_hit[0] && !hit_64k && !hit_2m;
  assign select[1] = way_hit[1] && !way_hit[0] && !hit_64k && !hit_2m;

  always_comb begin
    selected = '0;
    for (int k = 0; k < TLB_WAYS; k++) begin
      if (select[k]) begin
        selected = selected | way_translation[k];
      end
    end
  end

  // a disabled context or a VPN out of range faults whatever the TLB holds
  assign hit = way_hit != '0;
  assign response.tag = tag;
  assign response.translation = fault ? '0 : selected;
  assign response.status = fault ? STATUS_FAULT : STATUS_OK;

endmodule
